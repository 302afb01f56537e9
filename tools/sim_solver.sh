#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sources="rtl/iqc_pkg.sv rtl/iqc_skew_table_pkg.sv rtl/iqc_multiplier.sv rtl/iqc_divider.sv rtl/iqc_sqrt.sv rtl/iqc_solver.sv tests/solver/solver_tb.sv"

if [ "$1" = verilator ]; then
  shift
  cases=${1:-$root/tests/solver/cases.hex}
  work=$root/build/solver/verilator
  mkdir -p "$work"
  verilator --binary --timing -j 2 --top-module solver_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work" -o solver_tb $sources > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
  exec "$work/solver_tb" "+cases=$cases"
fi

cases=${1:-$root/tests/solver/cases.hex}
[ $# -gt 0 ] && shift
work=$root/build/solver/sim
mkdir -p "$work"
exec poppy sim --threads 1 --build-threads 2 --cache "$work" --error-exit 1 \
  -top solver_tb $sources "+cases=$cases" "$@"
