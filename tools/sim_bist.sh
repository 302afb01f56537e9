#!/usr/bin/env bash
set -uo pipefail

# Arguments: OUTDIR TOP SOURCE... [-- NAME=VALUE ...]
simulator=${SIMULATOR:-poppy}
out=$1
top=$2
shift 2

sources=()
params=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    params=("$@")
    break
  fi
  sources+=("$1")
  shift
done

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
defines=()
for d in ${DEFINES:-}; do
  defines+=("-D$d")
done

libraries=(-v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
mkdir -p "$out"
log=$out/sim.log

case $simulator in
  poppy)
    overrides=()
    for p in "${params[@]}"; do
      overrides+=(-G "$p")
    done
    poppy sim --threads 1 --build-threads 2 --seed 1 --timescale 1ns/1ps \
      --top "$top" "${defines[@]}" "${sources[@]}" "${libraries[@]}" "${overrides[@]}" >"$log" 2>&1
    status=$?
    ;;
  verilator)
    overrides=()
    for p in "${params[@]}"; do
      overrides+=("-G$p")
    done
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --Mdir "$out/obj" --top-module "$top" "${defines[@]}" "${sources[@]}" "${libraries[@]}" \
      "${overrides[@]}" >"$out/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
      cat "$out/build.log"
      exit $status
    fi
    "$out/obj/V$top" >"$log" 2>&1
    status=$?
    ;;
  *)
    echo "sim_bist.sh: unknown simulator $simulator" >&2
    exit 2
    ;;
esac

cat "$log"
exit $status
