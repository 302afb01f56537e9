#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: $0 TOP_NETLIST SLICE_NETLIST [OUTDIR]" >&2
  exit 2
fi
top=$(realpath "$1")
slice=$(realpath "$2")
out=$(realpath -m "${3:-$root/build/dft/scan}")
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/input"
cd "$root"

# The netlists are copied first, since the flow may rewrite them meanwhile.
cp "$top" "$out/input/top.v" || exit 1
cp "$slice" "$out/input/slice.v" || exit 1
top=$out/input/top.v
slice=$out/input/slice.v

# CHAINS IN THE NETLIST
python3 scripts/gate_netlist.py chains --models "$models" --top "$top" --slice "$slice" \
  --sram tb/models/fakeram7_64x256.sv --plusargs "$out/chains.args" >"$out/trace.txt" 2>&1
trace_status=$?
sed -n 's/^\(slice scan_out.*\)/  \1/p' "$out/trace.txt"

# SHIFT SIMULATION
python3 scripts/gate_netlist.py cells --models "$models" --output "$out/cells.v" --timed "$out/netlists" \
  "$top" "$slice" >/dev/null
plusargs=()
[ -f "$out/chains.args" ] && mapfile -t plusargs <"$out/chains.args"
sources=(tests/scan/scan_tb.sv "$out/cells.v" "$out/netlists/0_top.v" "$out/netlists/1_slice.v"
  tb/models/fakeram7_64x256.sv)
tools/sim_netlist.sh "$out/sim" scan_tb "${sources[@]}" -- "${plusargs[@]}" >"$out/sim.log" 2>&1
sim_status=$?
grep -h '^simulator:' "$out/sim.log"

# ONE LINE A CHAIN
# A chain passes when its trace finds the order, clocks and lockups as
# intended and the shift shows its traced length and parity on every bit.
passed=0
failed=0
for chain in 0 1 2 3; do
  traced=$(grep -h "^chain $chain:" "$out/trace.txt")
  shifted=$(grep -h "^chain $chain:" "$out/sim.log")
  if [[ $traced == *" ok" && $shifted == *": PASS "* ]]; then
    passed=$((passed + 1))
    echo "ok   chain $chain: ${shifted#*PASS }"
  else
    failed=$((failed + 1))
    echo "FAIL chain $chain"
    echo "     netlist: ${traced:-no trace}"
    echo "     shift:   ${shifted:-no result}"
  fi
done
if [ $trace_status -ne 0 ] && [ $failed -eq 0 ]; then
  tail -3 "$out/trace.txt"
  failed=1
fi
if [ $sim_status -ne 0 ] && ! grep -q '^chain' "$out/sim.log"; then
  tail -20 "$out/sim.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 4 ]
