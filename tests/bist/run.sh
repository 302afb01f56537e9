#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
# OUT moves the build folder and BIST_SOURCE points at another engine
out=${OUT:-build/bist}
bist_source=${BIST_SOURCE:-rtl/iqc_bist.sv}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok   $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# LINT
# Warnings in the kit models and unused package constants are not ours, so
# only findings in the listed sources fail the step.
lint() {
  local name=$1
  shift
  local log=$out/lint_$name.log
  verilator --lint-only -Wall ${LINT_WAIVERS:-} --timing --timescale 1ns/1ps -Wno-SPECIFYIGN \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    --top-module "$@" >"$log" 2>&1
  local exit_code=$?
  local status=0
  if grep -E '^%(Warning|Error)' "$log" | grep -v -e 'iqc_pkg.sv' -e 'stdcell/' -e 'Exiting due to' >/dev/null; then
    status=1
  fi
  if [ $exit_code -ne 0 ] && ! grep -q 'Exiting due to' "$log"; then
    status=1
  fi
  if [ $status -ne 0 ]; then
    grep -v -e 'iqc_pkg.sv' -e 'stdcell/' "$log" | head -20
  fi
  record "lint $name" $status
}

lint bist iqc_bist rtl/iqc_pkg.sv "$bist_source"
lint sram iqc_sram rtl/iqc_sram.sv rtl/iqc_clock_gate.sv tb/models/fakeram7_64x256.sv
lint tap iqc_tap rtl/iqc_pkg.sv rtl/iqc_tap.sv rtl/iqc_sync.sv rtl/iqc_reset_sync.sv
lint clock_mux iqc_clock_mux rtl/iqc_clock_mux.sv
lint lockup iqc_lockup rtl/iqc_lockup.sv
lint ram_model fakeram7_64x256 tb/models/fakeram7_64x256.sv

# Testbench style (initialised variables, blocking counters in monitors) is
# waived, and the fault parameters are unused without defparam support.
export LINT_WAIVERS="-Wno-PROCASSINIT -Wno-BLKSEQ -Wno-UNUSEDPARAM"
lint bist_tb bist_tb -DBIST_TB_NO_FAULTS rtl/iqc_pkg.sv "$bist_source" rtl/iqc_sram.sv \
  rtl/iqc_clock_gate.sv tb/models/fakeram7_64x256.sv tests/bist/bist_tb.sv
lint tap_tb tap_tb rtl/iqc_pkg.sv rtl/iqc_tap.sv rtl/iqc_sync.sv rtl/iqc_reset_sync.sv tests/bist/tap_tb.sv
unset LINT_WAIVERS

# TAP
tap_sources=(rtl/iqc_pkg.sv rtl/iqc_tap.sv rtl/iqc_sync.sv rtl/iqc_reset_sync.sv tests/bist/tap_tb.sv)
tools/sim_bist.sh "$out/tap" tap_tb "${tap_sources[@]}" >"$out/tap.log" 2>&1
status=$?
grep -q '^PASS: tap_tb' "$out/tap.log" || status=1
record "tap" $status

# BIST CASES
# name, then parameters. EXPECT_FAIL is bit 0 for SRAM 0 and bit 1 for SRAM 1.
# The decoder opens use bits 1 to 5 on purpose, since March C- alone steps
# through neighbours on bit 0 only and would already see an open there.
# Read 1088 is the last read of a run (320 March C- reads, 768 decoder reads).
cases=(
  "clean EXPECT_FAIL=0"
  "stuck_sram0 FAULT_SRAM=0 STUCK_ADDR=37 STUCK_BIT=200 STUCK_VALUE=1 EXPECT_FAIL=1"
  "stuck_sram1 FAULT_SRAM=1 STUCK_ADDR=0 STUCK_BIT=0 STUCK_VALUE=0 EXPECT_FAIL=2"
  "open_row5_bit2 FAULT_SRAM=1 OPEN_ROW=5 OPEN_BIT=2 EXPECT_FAIL=2"
  "open_row22_bit4 FAULT_SRAM=0 OPEN_ROW=22 OPEN_BIT=4 EXPECT_FAIL=1"
  "open_row41_bit1 FAULT_SRAM=1 OPEN_ROW=41 OPEN_BIT=1 EXPECT_FAIL=2"
  "open_row60_bit5 FAULT_SRAM=0 OPEN_ROW=60 OPEN_BIT=5 EXPECT_FAIL=1"
  "open_row33_bit3 FAULT_SRAM=1 OPEN_ROW=33 OPEN_BIT=3 EXPECT_FAIL=2"
  "open_row63_bit5 FAULT_SRAM=1 OPEN_ROW=63 OPEN_BIT=5 EXPECT_FAIL=2"
  "last_read FAULT_SRAM=1 FAULT_READ=1088 EXPECT_FAIL=2"
)

bist_sources=(rtl/iqc_pkg.sv "$bist_source" rtl/iqc_sram.sv rtl/iqc_clock_gate.sv
  tb/models/fakeram7_64x256.sv tests/bist/bist_tb.sv)

for entry in "${cases[@]}"; do
  read -r name params <<<"$entry"
  # shellcheck disable=SC2086
  tools/sim_bist.sh "$out/$name" bist_tb "${bist_sources[@]}" -- $params >"$out/$name.log" 2>&1
  status=$?
  grep -q '^PASS: bist_tb' "$out/$name.log" || status=1
  grep -h '^BIST cycles' "$out/$name.log" | sed "s/^/     $name: /"
  record "bist $name" $status
done

# OPEN-SOURCE BUILD
SIMULATOR=verilator DEFINES=BIST_TB_NO_FAULTS tools/sim_bist.sh "$out/verilator_bist" bist_tb \
  "${bist_sources[@]}" >"$out/verilator_bist.log" 2>&1
status=$?
grep -q '^PASS: bist_tb' "$out/verilator_bist.log" || status=1
record "bist clean, open-source build" $status

SIMULATOR=verilator tools/sim_bist.sh "$out/verilator_tap" tap_tb "${tap_sources[@]}" \
  >"$out/verilator_tap.log" 2>&1
status=$?
grep -q '^PASS: tap_tb' "$out/verilator_tap.log" || status=1
record "tap, open-source build" $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
