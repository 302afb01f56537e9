#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dft/reset
top=""
slice=""
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    -o)
      out=$(realpath -m "$2")
      shift 2
      ;;
    --netlist)
      top=$(realpath "$2")
      slice=$(realpath "$3")
      shift 3
      ;;
    -*)
      echo "usage: $0 [-o OUTDIR] [--netlist TOP_NETLIST SLICE_NETLIST] [REPLACEMENT.sv...]" >&2
      exit 2
      ;;
    *)
      # a replacement stands in for the RTL file of the same name
      replacements+=("$(realpath "$1")")
      shift
      ;;
  esac
done
cd "$root"
mkdir -p "$out"

if [ -n "$top" ]; then
  mkdir -p "$out/input"
  cp "$top" "$out/input/top.v" || exit 1
  cp "$slice" "$out/input/slice.v" || exit 1
  top=$out/input/top.v
  slice=$out/input/slice.v
  models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  python3 scripts/gate_netlist.py cells --models "$models" --output "$out/cells.v" --timed "$out/netlists" \
    "$top" "$slice" >/dev/null
  sources=(rtl/iqc_pkg.sv "$out/cells.v" "$out/netlists/0_top.v" "$out/netlists/1_slice.v"
    tb/models/fakeram7_64x256.sv tests/reset/reset_tb.sv)
  cells=kit
  name="reset from unknown start, netlist"
else
  sources=()
  for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        echo "replaced: $file by $replacement"
        file=$replacement
      fi
    done
    sources+=("$file")
  done
  sources+=(tb/asap7_cells.sv tb/models/fakeram7_64x256.sv tests/reset/reset_tb.sv)
  cells=none
  name="reset from unknown start, RTL"
fi

CELLS=$cells tools/sim_netlist.sh "$out/sim" reset_tb "${sources[@]}" >"$out/sim.log" 2>&1
status=$?
grep -h -e '^ERROR' -e 'cycles checked' -e '^simulator:' "$out/sim.log"
grep -q '^PASS: reset_tb' "$out/sim.log" || status=1

if [ $status -eq 0 ]; then
  echo "ok   $name"
  echo "1 passed, 0 failed"
else
  grep -q 'cycles checked' "$out/sim.log" || tail -20 "$out/sim.log"
  echo "FAIL $name"
  echo "0 passed, 1 failed"
fi
exit $status
