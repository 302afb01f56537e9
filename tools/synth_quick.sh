#!/bin/bash
# Quick flat synthesis of one level at SS, for early constraint checks only.
# Usage: tools/synth_quick.sh carpo_iqc|iqc_slice OUT_DIR [THREADS]
set -euo pipefail

level=$1
out=$2
threads=${3:-2}
cd "$(dirname "$0")/.."

case $level in
  carpo_iqc) design=design.json ;;
  iqc_slice) design=designs/iqc_slice.json ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")

# SS libraries, RVT, the SRAM last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
             SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  libs+=(--lib "$lib_dir/asap7sc7p5t_$group")
done
libs+=(--lib "$lib_dir/fakeram7_64x256.lib")

boxes=()
if [ "$level" = carpo_iqc ]; then
  boxes=(--blackbox iqc_slice)
fi

mkdir -p "$out"
SIGNOFF_MODE=func gatesyn --top "$level" "${libs[@]}" "${boxes[@]}" \
  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'ICG*' --dont-use 'DFFHQx4*' \
  --sdc constraints/$level.sdc --sdc-dir /opt/signoff --same-polarity --threads "$threads" \
  -o "$out/$level.v" "${files[@]}" 2>&1 | tee "$out/$level.log"
