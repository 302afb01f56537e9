#!/usr/bin/env bash
# Arguments: OUTDIR TOP RTL SED-SCRIPT FAULT SOURCE...
# Runs the unit test TOP on SOURCE..., which must pass, then on the same list
# with RTL replaced by a copy that SED-SCRIPT changes, which must fail. The
# test prints "PASS NAME" or "FAIL NAME", NAME being TOP less its _tb.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$1
top=$2
rtl=$3
script=$4
fault=$5
shift 5
sources=("$@")
name=${top%_tb}
status=0

# AS BUILT
if tools/sim_bist.sh "$out/good" "$top" "${sources[@]}" | grep -q "^PASS $name\$"; then
  echo "ok   $name"
else
  echo "FAIL $name"
  status=1
fi

# FAULTY COPY
mkdir -p "$out/bad"
sed -e "$script" "$rtl" > "$out/bad/$(basename "$rtl")"
faulty=()
for source in "${sources[@]}"; do
  if [ "$source" = "$rtl" ]; then
    faulty+=("$out/bad/$(basename "$rtl")")
  else
    faulty+=("$source")
  fi
done
if cmp -s "$rtl" "$out/bad/$(basename "$rtl")"; then
  echo "FAIL $name: the faulty copy equals $rtl"
  status=1
elif [ "${faulty[*]}" = "${sources[*]}" ]; then
  echo "FAIL $name: $rtl is not among the sources"
  status=1
elif { tools/sim_bist.sh "$out/bad/sim" "$top" "${faulty[@]}" || true; } | grep -q "^FAIL $name"; then
  echo "ok   $name fails with $fault"
else
  echo "FAIL $name passes with $fault"
  status=1
fi
exit $status
