#!/usr/bin/env bash
# Runs the locked top-level testbench on faulty copies of the RTL and needs
# each named check to fail. Each fault is one that no other run of the bench
# was seen to catch.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=${OUT:-build/unit/bench_faults}
jobs=${BENCH_JOBS:-3}
period_ns=${BENCH_PERIOD_NS:-0.889}
mkdir -p "$out"
status=0

# A FAULTY COPY OF ONE RTL FILE, IN A COPY OF THE BENCH'S FILE LIST
# Arguments: NAME FILE SED-SCRIPT. Fails if the script changes nothing.
make_fault() {
  local name=$1 file=$2 script=$3
  mkdir -p "$out/$name"
  sed -e "$script" "$file" > "$out/$name/$(basename "$file")"
  if cmp -s "$file" "$out/$name/$(basename "$file")"; then
    echo "FAIL $name: the faulty copy equals $file"
    return 1
  fi
  sed "s|^$file\$|$out/$name/$(basename "$file")|" tb/bench.f > "$out/$name/bench.f"
  if ! grep -qx "$out/$name/$(basename "$file")" "$out/$name/bench.f"; then
    echo "FAIL $name: $file is not in tb/bench.f"
    return 1
  fi
}

# BUILD AND RUN ONE TEST OF THE BENCH
# Arguments: NAME TEST MESSAGE. The run must end in BENCH FAIL with MESSAGE.
expect_fail() {
  local name=$1 test=$2 message=$3
  if ! verilator --binary --timing -j "$jobs" --top-module carpo_iqc_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -Mdir "$out/$name/obj" -o carpo_iqc_tb -f "$out/$name/bench.f" > "$out/$name/build.log" 2>&1; then
    tail -n 20 "$out/$name/build.log"
    echo "FAIL $name: the bench did not build"
    return 1
  fi
  "$out/$name/obj/carpo_iqc_tb" "+test=$test" "+period_ns=$period_ns" > "$out/$name/$test.log" 2>&1
  if grep -q "BENCH PASS" "$out/$name/$test.log"; then
    echo "FAIL $name: the $test run passes on the faulty RTL"
    return 1
  fi
  if ! grep -q "BENCH FAIL" "$out/$name/$test.log"; then
    tail -n 5 "$out/$name/$test.log"
    echo "FAIL $name: the $test run ended without a verdict"
    return 1
  fi
  if ! grep -qF "$message" "$out/$name/$test.log"; then
    grep -m 3 '^ERROR' "$out/$name/$test.log"
    echo "FAIL $name: the $test run failed, but not with '$message'"
    return 1
  fi
  echo "ok   $name: the $test run fails with '$message'"
}

# STATUS DROPS BUSY ON A REGISTER WRITE
# STATUS[0] reads low after any register write until the next solve starts,
# as if a write ended the solve. The solver run's BUSY_WRITE must see that
# the solver is no longer busy after its write.
fault=write_clears_busy
if make_fault $fault rtl/iqc_regs.sv '
/^  \/\/ READ$/i\
  logic write_seen;\
  always_ff @(posedge clk) begin\
    if (!rst_n || solve_start) write_seen <= 1'"'"'b0;\
    else if (write_enable) write_seen <= 1'"'"'b1;\
  end\

s/set_pending, solver_busy};/set_pending, solver_busy \& ~write_seen};/'; then
  expect_fail $fault solver "solver done before the write" || status=1
else
  status=1
fi

exit $status
