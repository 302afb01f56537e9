#!/bin/sh
# usage: run.sh LIBERTY OUT
# The comparison passes a model against itself and fails on a copy without
# its setup arcs or without one pin.
set -u
lib=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/compare_liberty.py"
mkdir -p "$out"
status=0

python3 "$script" "$lib" "$lib" > "$out/same.txt" 2>&1 || { echo "FAIL: a model differs from itself"; status=1; }

grep -v 'timing_type : setup_rising;' "$lib" > "$out/no_setup.lib"
if python3 "$script" "$lib" "$out/no_setup.lib" > "$out/no_setup.txt" 2>&1; then
  echo "FAIL: a model without its setup arcs passed"
  status=1
fi

pin=$(grep -m 1 -oE '^[[:space:]]+pin\("[^"]*"\)' "$lib" | sed 's/^[[:space:]]*//')
python3 - "$lib" "$out/no_pin.lib" "$pin" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index(sys.argv[3])
depth = 0
index = text.index("{", start)
while True:
    if text[index] == "{":
        depth += 1
    elif text[index] == "}":
        depth -= 1
        if depth == 0:
            break
    index += 1
open(sys.argv[2], "w").write(text[:start] + text[index + 1:])
PY
if python3 "$script" "$lib" "$out/no_pin.lib" > "$out/no_pin.txt" 2>&1; then
  echo "FAIL: a model without $pin passed"
  status=1
fi

arc=$(awk '/^[[:space:]]+pin\("/ { pin = $0; sub(/^[[:space:]]*pin\("/, "", pin); sub(/"\).*/, "", pin) }
  /related_pin/ && pin != "" { related = $0; sub(/.*related_pin[[:space:]]*:[[:space:]]*"?/, "", related); sub(/"?;.*/, "", related)
  print pin ":" related; exit }' "$lib")
if python3 "$script" "$lib" "$lib" --new-arc "$arc" > "$out/not_new.txt" 2>&1; then
  echo "FAIL: an arc that both models have passed as new ($arc)"
  status=1
fi

[ $status -eq 0 ] && echo "compare_liberty test: PASS (4 cases)"
exit $status
