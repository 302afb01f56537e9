#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 10 ]; then
  echo "usage: $0 OUTDIR CELL LEF GDS NETLIST PG_NETLIST SLOW_LIB TYPICAL_LIB FAST_LIB PIN_ORDER" >&2
  exit 2
fi
out=$1
cell=$2
lef=$3
gds=$4
netlist=$5
pg_netlist=$6
slow=$7
typical=$8
fast=$9
order=${10}
python=${VIEW_PYTHON:-${PYTHON_EXE:-python3}}
mkdir -p "$out"
cd "$root"

compare() {
  local name=$1
  shift
  "$python" scripts/compare_views.py --cell "$cell" --netlist "$netlist" --pg-netlist "$pg_netlist" \
    --pin-order "$order" "$@" > "$out/$name.log" 2>&1
}

status=0
expect_failure() {
  local name=$1 reason=$2
  shift 2
  compare "$name" "$@"
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$reason" "$out/$name.log"; then
    echo "view check test $name: fails as expected ($reason)"
  else
    echo "view check test $name: WRONG, exit $code without '$reason', see $out/$name.log"
    status=1
  fi
}

# THE REAL SET
compare real --lef "$lef" --gds "$gds" --lib "$slow" --lib "$typical" --lib "$fast"
code=$?
if [ $code -eq 0 ] && tail -1 "$out/real.log" | grep -qx PASS; then
  echo "view check test real: passes"
else
  echo "view check test real: WRONG, exit $code, see $out/real.log"
  status=1
fi

# BAD COPIES
# The first pin of the order table is moved, dropped or relabelled in one
# view at a time.
pin=$(awk -F, 'NR == 2 { print $2 }' "$order")
lef_pin() {
  awk -v pin="$pin" -v edit="$1" '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && edit == "side" && $1 == "RECT" { half = ($5 - $3) / 2; $3 = -half; $5 = half; $0 = "        " $0 }
    inside && edit == "layer" && $1 == "LAYER" { sub(/M5/, "M4") }
    $1 == "END" && $2 == pin { inside = 0 }
    { print }' "$lef"
}
lef_pin side > "$out/side.lef"
lef_pin layer > "$out/layer.lef"
awk -v pin="$pin" '
  index($0, "pin(\"" pin "\")") { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }' "$slow" > "$out/dropped.lib"
"$python" tests/compare_views/edit_gds.py "$gds" "$out/dropped.gds" "$cell" "$pin" drop || status=1
"$python" tests/compare_views/edit_gds.py "$gds" "$out/moved.gds" "$cell" "$pin" move || status=1
head -c 100000 "$gds" > "$out/truncated.gds"
awk -F, -v OFS=, 'NR == 2 { $1 = 1 } NR == 3 { $1 = 0 } { print }' "$order" > "$out/swapped.csv"

expect_failure lef_side "the LEF 1 shapes at \[('south', 'M5')\]" --lef "$out/side.lef" --gds "$gds" --lib "$slow"
expect_failure lef_layer "GDS: $pin has 1 labels at \[('north', 'M5')\], the LEF 1 shapes at \[('north', 'M4')\]" \
  --lef "$out/layer.lef" --gds "$gds" --lib "$slow"
expect_failure lib_dropped "Liberty dropped: $pin is missing" --lef "$lef" --gds "$gds" --lib "$out/dropped.lib" \
  --lib "$typical"
expect_failure gds_dropped "GDS: $pin is missing" --lef "$lef" --gds "$out/dropped.gds" --lib "$slow"
expect_failure gds_moved "GDS: label $pin at .* sits on no pin shape" --lef "$lef" --gds "$out/moved.gds" \
  --lib "$slow"
expect_failure order_swapped "first difference at position 0" --lef "$lef" --gds "$gds" --lib "$slow" \
  --pin-order "$out/swapped.csv"

# UNREADABLE VIEWS
expect_failure gds_truncated "cannot read GDS" --lef "$lef" --gds "$out/truncated.gds" --lib "$slow"
expect_failure lib_absent "cannot read Liberty $out/none.lib" --lef "$lef" --gds "$gds" --lib "$out/none.lib"

exit $status
