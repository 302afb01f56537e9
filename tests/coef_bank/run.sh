#!/usr/bin/env bash
# The active set's gate opens on a commit alone in the faulty copy, so a core
# reset leaves the committed set in use.
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
exec bash tests/unit_fault.sh "${OUT:-build/unit/coef_bank}" coef_bank_tb rtl/iqc_coef_bank.sv \
  's/\.enable      (!rst_n || commit),/.enable      (commit),/' \
  "the active set kept through a core reset" \
  rtl/iqc_pkg.sv rtl/iqc_clock_gate.sv rtl/iqc_coef_bank.sv tests/coef_bank/coef_bank_tb.sv
