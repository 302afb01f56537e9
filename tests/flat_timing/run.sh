#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 5 ] || [ -z "${ROUTER:-}" ] || [ -z "${BUDGET_STA:-}" ]; then
  echo "usage: ROUTER='...' BUDGET_STA='...' $0 TOP_NETLIST SLICE_NETLIST SLICE_SPEF SLICE_LIB SLICE_LEF [OUTDIR]" >&2
  exit 2
fi
top=$1
slice=$2
spef=$3
slice_lib=$4
slice_lef=$5
out=${6:-$root/build/flat/test}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_dir=$platform/lib/NLDM
lefs=()
for lef in asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_SRAM_1x_220121a fakeram7_64x256; do
  lefs+=(--lef "$platform/lef/$lef.lef")
done
lefs+=(--lef "$slice_lef")
cd "$root"
mkdir -p "$out"

# Every case must fail, and each for its own reason.
status=0
expect_failure() {
  local name=$1 reason=$2
  shift 2
  python3 scripts/flat_timing.py --router "$ROUTER" --budget-sta "$BUDGET_STA" "${lefs[@]}" \
    --top-netlist "$top" --no-top-spef --slice-netlist "$slice" --sdc constraints/carpo_iqc.sdc \
    --lib-dir "$lib_dir" --sram-lib "$lib_dir/fakeram7_64x256.lib" --modes func --corners SS --out "$out/$name" "$@" \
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
expect_failure missing_spef "missing input: $out/none.spef" --slice-spef "SS=$out/none.spef" --slice-lib "SS=$slice_lib"
expect_failure missing_corner "missing input: --slice-spef SS" --slice-spef "FF=$spef" --slice-lib "SS=$slice_lib"
expect_failure missing_view "missing input: $out/none.lib" --slice-spef "SS=$spef" --slice-lib "SS=$out/none.lib"
expect_failure missing_view_corner "missing input: --slice-lib SS" --slice-spef "SS=$spef" --slice-lib "FF=$slice_lib"
expect_failure missing_lef "missing input: $out/none.lef" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" \
  --lef "$out/none.lef"

# FAILED AND UNREADABLE SESSIONS
expect_failure bad_mode "budget session ended with status" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" \
  --sdc tests/flat_timing/bad_mode.sdc
expect_failure garbled "result.tsv:3" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" \
  --script tests/flat_timing/garbled.tcl

# NEGATIVE SLACK
expect_failure tight "func SS: setup slack -" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" \
  --sdc tests/flat_timing/tight.sdc

exit $status
