#!/bin/sh
set -eu
top=$1
sources=$(sed '/^$/d' "$2" | xargs realpath)
netlist=$(realpath "$3")
stages=$(realpath "$4")
work=$(realpath -m "$5")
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
cp -r "$stages" in/stages

# REFERENCE
# The RTL ties the scan outputs low and the chains are stitched later, so the
# scan outputs leave both sides and scan_en is held low.
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
gatesyn ref --top "$top" $lib_args --lib $lib_dir/fakeram7_64x256.lib --threads "$threads" \
  --remove-port scan_out -o in/ref.v --findings in/findings.txt $sources

python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s+\[3:0\]\s+scan_out\s*;', 'wire [3:0] scan_out;', text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',?\s*\bscan_out\b', '', m.group(2)) + ');', text, count=1)
open(sys.argv[2], 'w').write(text)
PY

# An x of the RTL may take any value where the reference says that it has one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then
  golden_x=dont_care
fi

# Against an earlier RTL without the clock gates, each gate of the netlist
# stands for the enable of the registers behind it.
clock_gates=""
if [ -n "${EQUIV_CLOCK_GATES:-}" ]; then
  clock_gates="clock_gates: $EQUIV_CLOCK_GATES"
fi

lib_list=$(printf "'%s', " $libs $lib_dir/fakeram7_64x256.lib)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
$clock_gates
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: equiv.log
YAML

eqcheck --config job.yaml
