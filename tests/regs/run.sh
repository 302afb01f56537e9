#!/usr/bin/env bash
# The faulty copy keeps narrow_fit (CTRL[2]) through a core reset.
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
exec bash tests/unit_fault.sh "${OUT:-build/unit/regs}" regs_tb rtl/iqc_regs.sv \
  "/^      narrow_fit <= 1'b0;\$/d" \
  "narrow_fit kept through a core reset" \
  rtl/iqc_pkg.sv rtl/iqc_regs.sv tests/regs/regs_tb.sv
