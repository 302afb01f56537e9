#!/usr/bin/env bash
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
[ ${#rtl[@]} -gt 1 ] || exit 1

# The 1.3 files let the return stage and a waiting response word out after the assertion.
exec bash tests/release_fault.sh "${OUT:-build/release/core_reset}" core_reset_tb \
  tests/cases/release_1_3/core_reset.patch "the 1.3 core reset of the output and response valids" \
  "${rtl[@]}" tb/asap7_cells.sv tb/models/fakeram7_64x256.sv tests/core_reset/core_reset_tb.sv
