#!/usr/bin/env bash
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
[ ${#rtl[@]} -gt 1 ] || exit 1

# The 1.3 files take the next request while the last response word waits.
exec bash tests/release_fault.sh "${OUT:-build/release/packet_flight}" packet_flight_tb \
  tests/cases/release_1_3/packet_flight.patch "the 1.3 request ready" \
  "${rtl[@]}" tb/asap7_cells.sv tb/models/fakeram7_64x256.sv tests/packet_flight/packet_flight_tb.sv
