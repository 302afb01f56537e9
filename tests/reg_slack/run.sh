#!/bin/bash
# scripts/reg_slack.py must pass on the good case with its figure, and fail
# on every bad one.
set -u
cases=tests/cases/reg_slack
status=0
out=$(python3 scripts/reg_slack.py --run $cases/good --modes func --min-ps 15 2>&1)
if [ $? -ne 0 ] || ! grep -q "register to register    16.0 ps  u_a.q_reg/QN -> u_b.q_reg/D" <<<"$out"; then
  echo "reg_slack test: the good case did not pass with +16.0 ps"; echo "$out"; status=1
fi
for bad in short latch_start broken fields missing; do
  if python3 scripts/reg_slack.py --run $cases/$bad --modes func --min-ps 15 > /dev/null 2>&1; then
    echo "reg_slack test: the case $bad passed, and must fail"; status=1
  fi
done
[ $status -eq 0 ] && echo "reg_slack test: the good case passes and 5 bad cases fail"
exit $status
