#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 8 ] || [ -z "${ROUTER:-}" ] || [ -z "${BUDGET_STA:-}" ]; then
  echo "usage: ROUTER='...' BUDGET_STA='...' $0 TOP_NETLIST SLICE_NETLIST SLICE_SPEF SLICE_LIB SLICE_LEF OUTDIR ROUTED_TOP_NETLIST TOP_SPEF" >&2
  exit 2
fi
top=$1
slice=$2
spef=$3
slice_lib=$4
slice_lef=$5
out=$6
routed_top=$7
top_spef=$8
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
for input in "$top" "$slice" "$spef" "$slice_lib" "$slice_lef" "$routed_top" "$top_spef"; do
  if [ ! -f "$input" ]; then
    echo "flat timing test: no input $input" >&2
    exit 1
  fi
done

status=0
flat() {
  local name=$1
  shift
  python3 scripts/flat_timing.py --router "$ROUTER" --budget-sta "$BUDGET_STA" "${lefs[@]}" \
    --slice-netlist "$slice" --sdc constraints/carpo_iqc.sdc --lib-dir "$lib_dir" \
    --sram-lib "$lib_dir/fakeram7_64x256.lib" --modes func --corners SS --out "$out/$name" "$@" \
    >"$out/$name.log" 2>&1
}

# Every case must fail, and each for its own reason.
expect_failure() {
  local name=$1 reason=$2
  shift 2
  flat "$name" "$@"
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$reason" "$out/$name.log"; then
    echo "flat timing test $name: fails as expected ($reason)"
  else
    echo "flat timing test $name: WRONG, exit $code without '$reason', see $out/$name.log"
    status=1
  fi
}
placed=(--top-netlist "$top" --no-top-spef)
routed=(--top-netlist "$routed_top" --top-spef "SS=$top_spef")

# MISSING INPUTS
expect_failure missing_spef "missing input: $out/none.spef" "${placed[@]}" --slice-spef "SS=$out/none.spef" \
  --slice-lib "SS=$slice_lib"
expect_failure missing_corner "missing input: --slice-spef SS" "${placed[@]}" --slice-spef "FF=$spef" \
  --slice-lib "SS=$slice_lib"
expect_failure missing_view "missing input: $out/none.lib" "${placed[@]}" --slice-spef "SS=$spef" \
  --slice-lib "SS=$out/none.lib"
expect_failure missing_view_corner "missing input: --slice-lib SS" "${placed[@]}" --slice-spef "SS=$spef" \
  --slice-lib "FF=$slice_lib"
expect_failure missing_lef "missing input: $out/none.lef" "${placed[@]}" --slice-spef "SS=$spef" \
  --slice-lib "SS=$slice_lib" --lef "$out/none.lef"

# FAILED AND UNREADABLE SESSIONS
expect_failure bad_mode "budget session ended with status" "${placed[@]}" --slice-spef "SS=$spef" \
  --slice-lib "SS=$slice_lib" --sdc tests/flat_timing/bad_mode.sdc
expect_failure garbled "result.tsv:3" "${placed[@]}" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" \
  --script tests/flat_timing/garbled.tcl

# NEGATIVE SLACK
expect_failure tight "func SS: setup slack -" "${placed[@]}" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" \
  --sdc tests/flat_timing/tight.sdc

# RESET GATES
expect_failure reset_gate_arc "no path from rst_n through the synchroniser's set to out_valid" "${routed[@]}" \
  --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" --script tests/flat_timing/no_set_arc.tcl
expect_failure reset_gate_tight "rst_n to out_valid slack -" "${routed[@]}" --slice-spef "SS=$spef" \
  --slice-lib "SS=$slice_lib" --sdc tests/flat_timing/reset_tight.sdc

# BOUNDARY NETS
# The routed top on both levels' wires must carry each level's part of every
# net at a slice pin exactly once.
flat boundary_once "${routed[@]}" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib"
if grep -qE "net carries each level's part once: [1-9]" "$out/boundary_once.log" \
  && ! grep -q "not annotated once" "$out/boundary_once.log"; then
  echo "flat timing test boundary_once: every slice pin carries both parts once"
else
  echo "flat timing test boundary_once: WRONG, see $out/boundary_once.log"
  status=1
fi

expect_failure boundary_missing "u_slice[23]/.* less than" "${routed[@]}" --slice-spef "SS=$spef" \
  --slice-lib "SS=$slice_lib" --script tests/flat_timing/missing.tcl

awk '/^\*D_NET/ { port = 0 } /^\*P / { port = 1 } /^\*CAP/ { cap = 1 } /^\*RES/ { cap = 0 }
  port && cap && NF >= 3 && $1 ~ /^[0-9]+$/ { $NF = 2 * $NF } { print }' "$spef" > "$out/twice.spef"
FLAT_TEST_TWICE_SPEF="$out/twice.spef" expect_failure boundary_twice "u_slice[23]/.* more than" "${routed[@]}" \
  --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib" --script tests/flat_timing/twice.tcl

# A top net that also holds wire up to a cell inside u_slice0, as a flat
# extraction would write it.
inside=$(awk '/^\*NAME_MAP/ { names = 1; next } names && /^\*[0-9]+ / { name[$1] = $2; next } /^\*[A-Z]/ { names = 0 }
  /^\*D_NET/ { port = 0 } /^\*P / { port = 1 }
  port && /^\*I / { split($2, part, ":"); print (part[1] in name ? name[part[1]] : part[1]) ":" part[2]; exit }' "$spef")
slice0=$(awk '/^\*NAME_MAP/ { names = 1; next } names && $2 == "u_slice0" { print $1; exit }' "$top_spef")
awk -v slice0="$slice0" -v inside="u_slice0/$inside" '{ print }
  !done && $1 == "*I" && index($2, slice0 ":") == 1 { print "*I " inside " I"; done = 1 }' "$top_spef" > "$out/overlap.spef"
expect_failure boundary_overlap "nets of the top hold wire inside a slice" --top-netlist "$routed_top" \
  --top-spef "SS=$out/overlap.spef" --slice-spef "SS=$spef" --slice-lib "SS=$slice_lib"

exit $status
