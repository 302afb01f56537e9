#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/attribution
data=$here/../cases/attribution
if [ $# -ne 1 ]; then
  echo "usage: $0 OUTDIR" >&2
  exit 2
fi
out=$1
rm -rf "$out"
mkdir -p "$out/db" "$out/stages"
cd "$root"

passed=0
failed=0
expect() {
  local name=$1 wanted=$2 reason=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  if { { [ "$wanted" = pass ] && [ $code -eq 0 ]; } || { [ "$wanted" = fail ] && [ $code -ne 0 ]; }; } \
    && grep -q -- "$reason" "$out/$name.log"; then
    echo "attribution test $name: $([ "$wanted" = pass ] && echo passes || echo fails) as expected ($reason)"
    passed=$((passed + 1))
  else
    echo "attribution test $name: WRONG, exit $code without '$reason', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# INPUTS
# Empty files stand for the databases, which the stand-in router never reads.
touch "$out/db/top.odb" "$out/db/slice.odb"
for stage in 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_route 6_final; do
  touch "$out/stages/$stage.odb"
done
router="bash $here/router.sh"
cells() {
  python3 scripts/attribute_cells.py --router "$1" --top-db "$2" --top-synth $data/top_synth.v \
    --top-rtl $data/top.sv --slice-db $out/db/slice.odb --slice-synth $data/slice_synth.v \
    --slice-rtl $data/slice.sv --out "$3"
}
buffers() {
  python3 scripts/repair_buffers.py --router "$router" --layout $out/db/top.odb --cells "$1" \
    --top-rtl $data/top.sv --stages "$2" --logs $data/logs --out "$3"
}
power() {
  python3 scripts/attribute_power.py --cells $out/good/cells.csv --top-run "$1" --slice-run $data/slice_run \
    --top-config $data/top.toml --slice-config $data/slice.toml --liberty $data/seq.lib --slices 1 --out "$2"
}

# CELLS
expect cells pass "^PASS" cells "$router" $out/db/top.odb $out/good
expect cells-unit pass "^top,_100_,.*,packet and registers,fan-out," cat $out/good/cells.csv
expect cells-missing fail "no such database" cells "$router" $out/db/none.odb $out/missing
expect cells-unparsed fail "cannot read" cells "env BROKEN_DUMP=1 $router" $out/db/top.odb $out/unparsed
expect cells-router fail "could not dump" cells "false" $out/db/top.odb $out/router

# REPAIR BUFFERS
expect buffers pass "^PASS" buffers $out/good/cells.csv $out/stages $out/good
expect buffers-stage pass "^rebuffer1,.*,3_3_place_gp,between top units," cat $out/good/repair_buffers.csv
expect buffers-hold pass "^hold1,.*,4_1_cts,top register to port," cat $out/good/repair_buffers.csv
mkdir -p $out/short
cp $out/stages/*.odb $out/short/ && rm $out/short/4_1_cts.odb
expect buffers-missing fail "4_1_cts.odb: no such database" buffers $out/good/cells.csv $out/short $out/short
sed '1s/^level/layer/' $out/good/cells.csv > $out/header.csv
expect buffers-header fail "the header is not" buffers $out/header.csv $out/stages $out/header

# POWER
expect power pass "^PASS" power $data/top_run $out/good
expect power-pins pass "^top,solver,clock pins,0.0011," cat $out/good/power.csv
cp -r $data/top_run $out/sum_run
sed -i 's/"power_mw": \([0-9.e-]*\)/"power_mw": 1.0/' $out/sum_run/report.json
expect power-sum fail "add up to" power $out/sum_run $out/sum
cp -r $data/top_run $out/line_run
sed -i '3s/\t[0-9.e-]*$/\tlots/' $out/line_run/power/instances.tsv
expect power-unparsed fail "instances.tsv:3: cannot read" power $out/line_run $out/line
cp -r $data/top_run $out/quiet_run
rm $out/quiet_run/activity/activity.tcl
expect power-activity fail "activity.tcl" power $out/quiet_run $out/quiet

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
