#!/bin/sh
# usage: equiv_netlists.sh GOLDEN.v CANDIDATE.v SLICE_LIB WORKDIR
set -eu
golden=$(realpath "$1")
candidate=$(realpath "$2")
slice_lib=$(realpath "$3")
work=$(realpath -m "$4")
threads=${THREADS:-4}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in L R SL; do
  for group in SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $lib_dir/asap7sc7p5t_$group"
  done
done

# eqcheck refuses inputs in its working folder and paths through a link, so
# the job runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp "$golden" in/golden.v
cp "$candidate" in/candidate.v

# Registers are compared one to one in functional mode. The slices are boxes
# taken from their timing view, and the scan outputs leave both sides.
for side in golden candidate; do
  python3 - in/$side.v <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r'\boutput\s+\[3:0\]\s+scan_out\s*;', 'wire [3:0] scan_out;', text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',?\s*\bscan_out\b', '', m.group(2)) + ');', text, count=1)
open(path, 'w').write(text)
PY
done

lib_list=$(printf "'%s', " $libs $slice_lib)
cat > job.yaml <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'carpo_iqc'
verilog_design2_top: 'carpo_iqc'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['clk', 'tck', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3']
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
YAML

eqcheck --config job.yaml
