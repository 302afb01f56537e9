#!/usr/bin/env bash
# Arguments: OUTDIR TOP PATCH FAULT SOURCE... [-- PLUSARG...]
# TOP must print "PASS NAME" on SOURCE... and "FAIL NAME: REASON" once the
# files that PATCH touches are replaced by patched copies, NAME being TOP
# less its _tb.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [ $# -lt 5 ]; then
  echo "usage: $0 OUTDIR TOP PATCH FAULT SOURCE... [-- PLUSARG...]" >&2
  exit 2
fi
out=$(realpath -m "$1")
top=$2
patch_file=$3
fault=$4
shift 4
sources=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  sources+=("$1")
  shift
done
name=${top%_tb}
status=0
export THREADS=${THREADS:-2}

# Runs the test and leaves its result line in $result: PASS, FAIL or nothing.
run_test() {
  local dir=$1
  shift
  rm -rf "$dir"
  mkdir -p "$dir"
  CELLS=none tools/sim_netlist.sh "$dir/sim" "$top" "$@" -- "${plusargs[@]}" >"$dir/sim.log" 2>&1
  result=$(grep -m 1 -e "^PASS $name\$" -e "^FAIL $name" "$dir/sim.log")
  seconds=$(sed -n 's/^simulator: \([0-9]*\) s.*/\1/p' "$dir/sim.log" | tail -1)
}

# AS BUILT
run_test "$out/good" "${sources[@]}"
good_exit=$(sed -n 's/^simulator: .*exit \([0-9]*\)$/\1/p' "$out/good/sim.log" | tail -1)
if [ "$result" = "PASS $name" ] && [ "${good_exit:-1}" = 0 ]; then
  echo "ok   $name (${seconds:-?} s)"
else
  echo "FAIL $name as built: ${result:-no result line, see $out/good/sim.log}"
  grep -m 5 -e '^ERROR' -e '^%Error' -e 'error:' "$out/good/sim.log" | sed 's/^/     /'
  status=1
fi

# PATCHED COPY
# The patch is applied with -p1 to copies of the files it names, which must
# be among the sources, and must apply without fuzz and change them.
release=$out/release
rm -rf "$release"
mkdir -p "$release"
if [ ! -s "$patch_file" ]; then
  echo "FAIL $name: patch $patch_file is missing or empty"
  exit 1
fi
mapfile -t touched < <(sed -n 's#^+++ [^/]*/\([^[:space:]]*\).*#\1#p' "$patch_file" | sort -u)
if [ ${#touched[@]} -eq 0 ]; then
  echo "FAIL $name: patch $patch_file names no file"
  exit 1
fi
for file in "${touched[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $name: patch names $file, which does not exist"
    exit 1
  fi
  mkdir -p "$release/$(dirname "$file")"
  cp "$file" "$release/$file"
done
if ! patch -p1 -d "$release" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
  <"$patch_file" >"$out/patch.log" 2>&1; then
  echo "FAIL $name: patch $patch_file does not apply"
  sed 's/^/     /' "$out/patch.log" | head -10
  exit 1
fi

faulty=("${sources[@]}")
changed=0
for file in "${touched[@]}"; do
  found=0
  for k in "${!faulty[@]}"; do
    if [ "$(realpath -m "${faulty[$k]}")" = "$(realpath -m "$file")" ]; then
      faulty[$k]=$release/$file
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "FAIL $name: $file is not among the sources"
    exit 1
  fi
  cmp -s "$file" "$release/$file" || changed=1
done
if [ $changed -eq 0 ]; then
  echo "FAIL $name: patch $patch_file changes nothing"
  exit 1
fi

run_test "$out/faulty" "${faulty[@]}"
case $result in
  "FAIL $name"*)
    echo "ok   $name fails with $fault (${seconds:-?} s)"
    echo "     ${result}"
    ;;
  "PASS $name")
    echo "FAIL $name passes with $fault"
    status=1
    ;;
  *)
    echo "FAIL $name: no result with $fault, see $out/faulty/sim.log"
    grep -m 5 -e '^ERROR' -e '^%Error' -e 'error:' "$out/faulty/sim.log" | sed 's/^/     /'
    status=1
    ;;
esac
exit $status
