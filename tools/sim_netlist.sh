#!/usr/bin/env bash
set -uo pipefail

# Arguments: OUTDIR TOP SOURCE... [-- PLUSARG...]
# CELLS=kit adds the kit's cell models with their specify blocks off, for a
# netlist. CELLS=none leaves them out, for RTL that brings its own cells.
out=$1
top=$2
shift 2

sources=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  sources+=("$1")
  shift
done

threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
options=()
if [ "${CELLS:-kit}" = kit ]; then
  # dff.v redefines the SEQ file's flops for another tool, so it stays out
  for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
    options+=(-v "$model")
  done
  options+=(-nospecify)
fi
if [ -n "${START_STATE:-}" ]; then
  options+=("--two-state=$START_STATE")
fi

mkdir -p "$out"
log=$out/sim.log
start=$(date +%s)
poppy sim --threads "$threads" --build-threads "$threads" --seed "${SEED:-1}" --timescale 1ns/1ps \
  --error-exit 1 --cache "$out/cache" --top "$top" "${sources[@]}" "${options[@]}" "${plusargs[@]}" \
  >"$log" 2>&1
status=$?
echo "simulator: $(($(date +%s) - start)) s, exit $status" >>"$log"
cat "$log"
exit $status
