#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/unit/coef_bank}
mkdir -p "$out"
sources=(rtl/iqc_pkg.sv rtl/iqc_clock_gate.sv rtl/iqc_coef_bank.sv tests/coef_bank/coef_bank_tb.sv)
status=0

# BANK AS BUILT
if tools/sim_bist.sh "$out/good" coef_bank_tb "${sources[@]}" | grep -q '^PASS coef_bank'; then
  echo "ok   coef_bank"
else
  echo "FAIL coef_bank"
  status=1
fi

# A BANK WHOSE ACTIVE SET IGNORES A CORE RESET
# The active set's gate opens on a commit alone, so a core reset leaves the
# committed set in use. The test must fail on it.
mkdir -p "$out/bad"
sed 's/\.enable      (!rst_n || commit),/.enable      (commit),/' rtl/iqc_coef_bank.sv > "$out/bad/iqc_coef_bank.sv"
if cmp -s rtl/iqc_coef_bank.sv "$out/bad/iqc_coef_bank.sv"; then
  echo "FAIL coef_bank: the faulty copy equals the RTL"
  status=1
elif { tools/sim_bist.sh "$out/bad/sim" coef_bank_tb rtl/iqc_pkg.sv rtl/iqc_clock_gate.sv "$out/bad/iqc_coef_bank.sv" \
    tests/coef_bank/coef_bank_tb.sv || true; } | grep -q '^FAIL coef_bank'; then
  echo "ok   coef_bank fails with the active set kept through a core reset"
else
  echo "FAIL coef_bank passes with the active set kept through a core reset"
  status=1
fi
exit $status
