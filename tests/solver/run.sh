#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

python3 -m pytest -q tests/solver/test_solver_model.py
python3 tests/solver/gen_cases.py

log=build/solver/unit.log
mkdir -p build/solver
status=0
tools/sim_solver.sh > "$log" 2>&1 || status=$?
grep -E "^(RESULT|FAIL)" "$log" || true
if [ $status -ne 0 ] || ! grep -q "^PASS" "$log"; then
  echo "solver unit test FAILED (see $log)"
  exit 1
fi

tools/sim_solver.sh verilator > build/solver/unit_verilator.log 2>&1 || status=$?
grep -E "^(RESULT|FAIL)" build/solver/unit_verilator.log || true
if [ $status -ne 0 ] || ! grep -q "^PASS" build/solver/unit_verilator.log; then
  echo "solver unit test in Verilator FAILED"
  exit 1
fi
echo "solver unit test passed"
