#!/usr/bin/env bash
# Unit test of the CTRL word, and the same test on a copy of the register
# file whose narrow_fit (CTRL[2]) a core reset does not clear.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/unit/regs}
mkdir -p "$out"
status=0

# REGISTER FILE AS BUILT
if tools/sim_bist.sh "$out/good" regs_tb rtl/iqc_pkg.sv rtl/iqc_regs.sv tests/regs/regs_tb.sv | grep -q '^PASS regs'; then
  echo "ok   regs"
else
  echo "FAIL regs"
  status=1
fi

# A REGISTER FILE THAT KEEPS NARROW_FIT THROUGH A CORE RESET
mkdir -p "$out/bad"
sed "/^      narrow_fit <= 1'b0;\$/d" rtl/iqc_regs.sv > "$out/bad/iqc_regs.sv"
if cmp -s rtl/iqc_regs.sv "$out/bad/iqc_regs.sv"; then
  echo "FAIL regs: the faulty copy equals the RTL"
  status=1
elif { tools/sim_bist.sh "$out/bad/sim" regs_tb rtl/iqc_pkg.sv "$out/bad/iqc_regs.sv" tests/regs/regs_tb.sv \
    || true; } | grep -q '^FAIL regs'; then
  echo "ok   regs fails with narrow_fit kept through a core reset"
else
  echo "FAIL regs passes with narrow_fit kept through a core reset"
  status=1
fi
exit $status
