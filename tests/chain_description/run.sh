#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 6 ]; then
  echo "usage: $0 TOP_DEF TOP_NETLIST SLICE_NETLIST TRACE SHIFT_LOG OUTDIR" >&2
  exit 2
fi
def=$1
top=$2
slice=$3
trace=$4
shift_log=$5
out=$6
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
cd "$root"

status=0
expect() {
  local name=$1 wanted=$2 reason=$3
  shift 3
  python3 scripts/chain_description.py --models "$models" --sram tb/models/fakeram7_64x256.sv \
    --top "$top" --slice "$slice" --output "$out/$name.txt" "$@" > "$out/$name.log" 2>&1
  local code=$?
  if { [ "$wanted" = pass ] && [ $code -eq 0 ]; } || { [ "$wanted" = fail ] && [ $code -ne 0 ]; } \
    && grep -q -- "$reason" "$out/$name.log"; then
    echo "chain description test $name: $([ "$wanted" = pass ] && echo passes || echo fails) as expected ($reason)"
  else
    echo "chain description test $name: WRONG, exit $code without '$reason', see $out/$name.log"
    status=1
  fi
}

# BAD INPUTS
# A trace one flop longer on chain 2, a shift run that failed chain 1, and a
# layout without the lockup at the entry of group 2 on chain 3.
awk '/^chain 2: length / { $4 = $4 + 1 } { print }' "$trace" > "$out/input_long_trace.txt"
sed 's/^chain 1: PASS/chain 1: FAIL/' "$shift_log" > "$out/input_failed_shift.log"
sed -n '/^END COMPONENTS/q; /u_lockup_c3_g2\.u_cell /d; p' "$def" > "$out/input_no_lockup.def"

good=(--def "$def" --trace "$trace" --shift-log "$shift_log")
expect real pass "12 lockups" "${good[@]}"
expect long_trace fail "chain 2: the trace says" --def "$def" --trace "$out/input_long_trace.txt" \
  --shift-log "$shift_log"
expect failed_shift fail "chain 1: the shift simulation says FAIL" --def "$def" --trace "$trace" \
  --shift-log "$out/input_failed_shift.log"
expect no_lockup fail "does not place u_lockup_c3_g2.u_cell" --def "$out/input_no_lockup.def" --trace "$trace" \
  --shift-log "$shift_log"
expect absent fail "No such file" --def "$out/input_none.def" --trace "$trace" --shift-log "$shift_log"

exit $status
