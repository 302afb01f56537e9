#!/usr/bin/env bash
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
[ ${#rtl[@]} -gt 1 ] || exit 1

# The 1.3 files capture done at 1 with the fail flags that the core reset has just cleared.
exec bash tests/release_fault.sh "${OUT:-build/release/mbist_reset}" mbist_reset_tb \
  tests/cases/release_1_3/mbist_reset.patch "the 1.3 MBIST status capture" \
  "${rtl[@]}" tb/asap7_cells.sv tb/models/fakeram7_64x256.sv tb/iqc_tap_bfm.sv tests/mbist_reset/mbist_reset_tb.sv \
  -- +sram_fault=u_slice3.u_sram1.u_macro:stuck0:30:40
