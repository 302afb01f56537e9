#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: $0 TOP_NETLIST SLICE_NETLIST [OUTDIR]" >&2
  exit 2
fi
top=$(realpath "$1")
slice=$(realpath "$2")
out=$(realpath -m "${3:-$root/build/dft/mbist}")
# SRAM_MODEL can name another SRAM model
sram_model=$(realpath "${SRAM_MODEL:-$root/tb/models/fakeram7_64x256.sv}")
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/input"
cd "$root"

# The netlists are copied first, since the flow may rewrite them meanwhile.
cp "$top" "$out/input/top.v" || exit 1
cp "$slice" "$out/input/slice.v" || exit 1
top=$out/input/top.v
slice=$out/input/slice.v

python3 scripts/gate_netlist.py cells --models "$models" --output "$out/cells.v" --timed "$out/netlists" \
  "$top" "$slice" >/dev/null
sources=(tests/mbist/mbist_tb.sv tb/iqc_tap_bfm.sv "$out/cells.v" "$out/netlists/0_top.v"
  "$out/netlists/1_slice.v" "$sram_model")

# CASES
# name, expected fail flags (bit 2s+m for SRAM m of slice s), then the faults.
# Read 1088 is the last read of a BIST run, so that fault sets its fail flag
# as done rises.
cases=(
  "clean 0000"
  "stuck1_slice3_sram1 0080 u_slice3.u_sram1.u_macro:stuck1:37:200"
  "stuck0_slice0_sram0 0001 u_slice0.u_sram0.u_macro:stuck0:0:0"
  "open_slice7_sram1 8000 u_slice7.u_sram1.u_macro:open:22:4"
  "two_faults 0204 u_slice1.u_sram0.u_macro:stuck1:63:255,u_slice4.u_sram1.u_macro:stuck0:12:97"
  "last_read_slice2_sram0 0010 u_slice2.u_sram0.u_macro:late:1088:0"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r name expected faults <<<"$entry"
  plusargs=("+expect_fail=$expected")
  [ -n "$faults" ] && plusargs+=("+sram_fault=$faults")
  tools/sim_netlist.sh "$out/$name" mbist_tb "${sources[@]}" -- "${plusargs[@]}" >"$out/$name.log" 2>&1
  status=$?
  grep -q '^PASS: mbist_tb' "$out/$name.log" || status=1
  summary=$(grep -h '^fail flags' "$out/$name.log")
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok   $name: ${summary:-no status}"
  else
    failed=$((failed + 1))
    echo "FAIL $name: expected $expected, ${summary:-no status}"
    grep -h '^ERROR' "$out/$name.log" | head -5 | sed 's/^/     /'
  fi
done
grep -h -e '^BIST run' -e '^simulator:' "$out/clean.log" 2>/dev/null

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
