#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 3 ] || [ -z "${ROUTER_EXE:-}" ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "usage: ROUTER_EXE=... FLOW_HOME=... $0 ROUTED_RESULTS_DIR SLICE_VIEWS_DIR OUTDIR" >&2
  exit 2
fi
routed=$(cd "$1" && pwd)
views=$(cd "$2" && pwd)
out=$3
for file in "$routed/5_route.odb" "$routed/5_route.sdc" "$views/iqc_slice_slow.lib" "$views/iqc_slice_fast.lib"; do
  if [ ! -f "$file" ]; then
    echo "eco test: missing input $file" >&2
    exit 2
  fi
done

# WORK FOLDER
# The stage and the plant write next to their input, so the routed database
# is copied into a work folder of the test's own.
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
results=$out/orfs/results/asap7/carpo_iqc/base
mkdir -p "$results"
cp "$routed/5_route.odb" "$routed/5_route.sdc" "$results/"

export ECO_SDC=$root/constraints/carpo_iqc.sdc
export ECO_MODES=${ECO_MODES:-func shift capture mbist}
export ECO_DELAY_CELL=${ECO_DELAY_CELL:-BUFx2_ASAP7_75t_R}
export ECO_HOLD_MARGIN=${ECO_HOLD_MARGIN:-5}
export ECO_EXTRACT_ARGS=${ECO_EXTRACT_ARGS:-}

flow() {
  local script=$1 log=$2
  shift 2
  make --no-print-directory -C "$root" -f "$FLOW_HOME/Makefile" OPENROAD_EXE="$ROUTER_EXE" NUM_CORES=4 \
    DESIGN_CONFIG="$root/flow/carpo_iqc/route.mk" WORK_HOME="$out/orfs" PROJECT_DIR="$root" \
    REPAIR_SDC="$root/constraints/carpo_iqc_flow.sdc" 'DONT_USE_CELLS=$(TOP_DONT_USE_CELLS)' \
    "SLOW_LIB_FILES=\$(WC_NLDM_LIB_FILES) $views/iqc_slice_slow.lib" \
    "FAST_LIB_FILES=\$(BC_NLDM_LIB_FILES) $views/iqc_slice_fast.lib" \
    "ADDITIONAL_LIBS=$views/iqc_slice_slow.lib" RUN_LOG_NAME_STEM=$(basename "$log" .log) \
    "$@" run RUN_SCRIPT="$script" > "$log" 2>&1
}

status=0
fail() {
  echo "eco test: FAIL: $*"
  status=1
}

# CLEAN DATABASE
# No miss under the margin, so the output must be the input, byte for byte.
start=$SECONDS
if ECO_ODB_OUT=5_eco_clean.odb ECO_REPORT=$out/clean_report.txt \
  flow "$root/flow/eco_routed.tcl" "$out/eco_clean.log"; then
  if ! grep -q '^No hold miss' "$out/clean_report.txt"; then
    fail "clean database: the report does not say that nothing changed"
  elif ! cmp -s "$results/5_route.odb" "$results/5_eco_clean.odb"; then
    fail "clean database: the output differs from the input"
  else
    echo "eco test: clean database left unchanged ($((SECONDS - start)) s)"
  fi
else
  fail "clean database: the stage failed, see $out/eco_clean.log"
fi

# PLANTED MISS
start=$SECONDS
if ! PLANT_SDC=$ECO_SDC PLANT_ODB_IN=5_route.odb PLANT_ODB_OUT=5_planted.odb PLANT_PIN_FILE=$out/planted_pin.txt \
  flow "$root/tests/eco/plant_hold_miss.tcl" "$out/plant.log"; then
  fail "the plant failed, see $out/plant.log"
  exit 1
fi
pin=$(cat "$out/planted_pin.txt")
grep -h 'FLW-0161' "$out/plant.log"

if ECO_ODB_IN=5_planted.odb ECO_ODB_OUT=5_eco_mended.odb ECO_REPORT=$out/mended_report.txt \
  flow "$root/flow/eco_routed.tcl" "$out/eco_mended.log"; then
  echo "eco test: stage on the planted miss ended in $((SECONDS - start)) s"
else
  fail "planted miss: the stage failed, see $out/eco_mended.log"
fi
cat "$out/mended_report.txt" 2>/dev/null

row=$(awk -v pin="$pin" '$1 == pin' "$out/mended_report.txt" 2>/dev/null)
if [ -z "$row" ]; then
  fail "planted miss: no delay cell at $pin in the report"
else
  before=$(awk '{print $3}' <<<"$row")
  after=$(awk '{print $(NF - 1)}' <<<"$row")
  if ! awk -v slack="$before" -v margin="$ECO_HOLD_MARGIN" 'BEGIN { exit !(slack < margin) }'; then
    fail "planted miss: hold at $pin was $before before the edit, so the plant made no miss"
  fi
  if ! awk -v slack="$after" -v margin="$ECO_HOLD_MARGIN" 'BEGIN { exit !(slack >= margin) }'; then
    fail "planted miss: hold at $pin is $after after the edit, under $ECO_HOLD_MARGIN"
  fi
fi
if ! grep -q 'Routing violations after the edit: 0\.$' "$out/mended_report.txt"; then
  fail "planted miss: the report gives no clean route"
fi

# The written database is checked on its own: cells, design rules, opens,
# placement and the cell now driving the planted pin.
if [ -f "$results/5_eco_mended.odb" ]; then
  CHECK_ODB=5_planted.odb CHECK_DRC_REPORT=$out/planted_drc.rpt CHECK_PIN=$pin \
    flow "$root/tests/eco/check_routed.tcl" "$out/check_planted.log" || fail "check of the planted database failed"
  CHECK_ODB=5_eco_mended.odb CHECK_DRC_REPORT=$out/mended_drc.rpt CHECK_PIN=$pin \
    flow "$root/tests/eco/check_routed.tcl" "$out/check_mended.log" || fail "check of the mended database failed"
  planted_cells=$(sed -n 's/^cells: //p' "$out/check_planted.log")
  mended_cells=$(sed -n 's/^cells: //p' "$out/check_mended.log")
  drc=$(sed -n 's/^drc violations: //p' "$out/check_mended.log")
  routed=$(sed -n 's/^routed: //p' "$out/check_mended.log")
  planted_driver=$(sed -n 's/^driver: //p' "$out/check_planted.log")
  mended_driver=$(sed -n 's/^driver: //p' "$out/check_mended.log")
  echo "eco test: cells $planted_cells planted, $mended_cells mended; design rule violations $drc; routed $routed"
  echo "eco test: driver of $pin: $planted_driver planted, $mended_driver mended"
  [ -n "$planted_cells" ] && [ -n "$mended_cells" ] && [ "$mended_cells" -gt "$planted_cells" ] \
    || fail "planted miss: no cell was added"
  [ "$drc" = "0" ] || fail "planted miss: ${drc:-no} design rule count in the check"
  [ "$routed" = "1" ] || fail "planted miss: nets are open after the edit"
  [ -n "$mended_driver" ] && [ "$mended_driver" != "$planted_driver" ] \
    || fail "planted miss: $pin has the same driver as before"
else
  fail "planted miss: no database was written"
fi

if [ $status -eq 0 ]; then
  echo "eco test: PASS"
fi
exit $status
