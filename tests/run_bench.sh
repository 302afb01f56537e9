#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

build=${BENCH_BUILD:-build/bench/verilator}
jobs=${BENCH_JOBS:-3}
period_ns=${BENCH_PERIOD_NS:-0.889}
runs=${*:-workload shift commit solver zerophase dc window packet reset mbist mbist_fault mbist_late}

# Decoder opens that only the decoder test finds, and stuck-at cells of both values
sram_faults=u_slice1.u_sram0.u_macro:open:37:2,u_slice5.u_sram1.u_macro:open:26:3,\
u_slice7.u_sram0.u_macro:open:9:4,u_slice2.u_sram1.u_macro:stuck1:20:200,\
u_slice6.u_sram0.u_macro:stuck0:50:3

# The first read of the last March element returns bit 0 inverted in every
# SRAM. A clock or an enable that moves the reads shifts it out of the check.
late_faults=
for slice in 0 1 2 3 4 5 6 7; do
  for sram in 0 1; do
    late_faults="$late_faults${late_faults:+,}u_slice$slice.u_sram$sram.u_macro:late:257:0"
  done
done

mkdir -p "$build"
echo "building the testbench in $build"
if ! verilator --binary --timing -j "$jobs" --top-module carpo_iqc_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Mdir "$build" -o carpo_iqc_tb -f tb/bench.f >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed (build)"
  exit 1
fi

passed=0
failed=0
for run in $runs; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  extra=
  [ "$run" = mbist_fault ] && extra="+sram_fault=$sram_faults"
  [ "$run" = mbist_late ] && extra="+sram_fault=$late_faults"
  "$build/carpo_iqc_tb" "+test=$run" $extra "+period_ns=$period_ns" >"$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
    detail=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ',' -)
  else
    failed=$((failed + 1))
    verdict=FAIL
    detail=$(grep -m 1 '^ERROR' "$log" || echo "$last")
  fi
  printf '%-4s %-10s %6.2f s  %s\n' "$verdict" "$run" "$seconds" "$detail"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
