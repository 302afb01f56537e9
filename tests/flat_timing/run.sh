#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 3 ] || [ -z "${ROUTER:-}" ]; then
  echo "usage: ROUTER='...' $0 TOP_NETLIST SLICE_NETLIST SLICE_SPEF [OUTDIR]" >&2
  exit 2
fi
top=$1
slice=$2
spef=$3
out=${4:-$root/build/flat/test}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
cd "$root"
mkdir -p "$out"

# Every case must fail, and each for its own reason.
status=0
expect_failure() {
  local name=$1 reason=$2
  shift 2
  python3 scripts/flat_timing.py --router "$ROUTER" --top-netlist "$top" --no-top-spef \
    --slice-netlist "$slice" --sdc constraints/carpo_iqc.sdc --lib-dir "$lib_dir" \
    --sram-lib "$lib_dir/fakeram7_64x256.lib" --modes func --corners SS --out "$out/$name" "$@" \
    >"$out/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$reason" "$out/$name.log"; then
    echo "flat timing test $name: fails as expected ($reason)"
  else
    echo "flat timing test $name: WRONG, exit $code without '$reason', see $out/$name.log"
    status=1
  fi
}

# MISSING INPUTS
expect_failure missing_spef "missing input: $out/none.spef" --slice-spef "SS=$out/none.spef"
expect_failure missing_corner "missing input: --slice-spef SS" --slice-spef "FF=$spef"

# FAILED AND UNREADABLE SESSIONS
expect_failure bad_mode "session ended with status" --slice-spef "SS=$spef" --sdc tests/flat_timing/bad_mode.sdc
expect_failure garbled "result.tsv:3" --slice-spef "SS=$spef" --script tests/flat_timing/garbled.tcl

# NEGATIVE SLACK
expect_failure tight "func SS: setup slack -" --slice-spef "SS=$spef" --sdc tests/flat_timing/tight.sdc

exit $status
