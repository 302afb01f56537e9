#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 3 ]; then
  echo "usage: $0 SLICE_DEF TOP_DEF OUTDIR" >&2
  exit 2
fi
slice_def=$1
top_def=$2
out=$3
mkdir -p "$out"
cd "$root"

status=0
expect() {
  local name=$1 wanted=$2 reason=$3
  shift 3
  python3 scripts/count_cells.py "$@" > "$out/$name.log" 2>&1
  local code=$?
  if { [ "$wanted" = pass ] && [ $code -eq 0 ]; } || { [ "$wanted" = fail ] && [ $code -ne 0 ]; } \
    && grep -q -- "$reason" "$out/$name.log"; then
    echo "cell count test $name: $([ "$wanted" = pass ] && echo passes || echo fails) as expected ($reason)"
  else
    echo "cell count test $name: WRONG, exit $code without '$reason', see $out/$name.log"
    status=1
  fi
}

# The slice's DEF with eleven cells of a kind that no rule knows, one over
# the limit, and with a count that does not match its list.
awk '/^COMPONENTS / { print "COMPONENTS " $2 + 11 " ;"; for (n = 0; n < 11; n++)
       print "    - mystery_" n " BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;"; next } { print }' "$slice_def" > "$out/unknown.def"
awk '/^COMPONENTS / { print "COMPONENTS " $2 + 1 " ;"; next } { print }' "$slice_def" > "$out/miscounted.def"

expect real pass "^PASS" --slice-def "$slice_def" --top-def "$top_def"
expect unknown fail "iqc_slice: 11 cells of unknown class" \
  --slice-def "$out/unknown.def" --top-def "$top_def"
expect miscounted fail "COMPONENTS [0-9]* lists" --slice-def "$out/miscounted.def" --top-def "$top_def"
expect absent fail "No such file" --slice-def "$out/none.def" --top-def "$top_def"
expect over_target fail "cells, over the target of 1000" --slice-def "$slice_def" --top-def "$top_def" \
  --top-target 1000

exit $status
