#!/bin/bash
# usage: tools/equiv.sh LEVEL NETLIST STAGES_DIR OUT_DIR RTL_FILES...
# Proves a level's netlist equal to its RTL in functional mode, from the reset.
# Scan is held off, and the scan outputs leave both designs, since the RTL only
# passes scan_in through where the netlist has its chains. An x of the RTL may
# take any value: the staging FIFO's read index of a three-entry FIFO has a
# fourth code that it never reaches, which reads x in the reference.
set -euo pipefail
level=$1
netlist=$2
stages=$3
out=$4
shift 4

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cell_libs=$(ls $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*)
macro_libs="$lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib"
clocks="'clk'"
resets="rst_n: 0"
blackbox=""
if [ "$level" = iquitos_cri ]; then
  macro_libs="$macro_libs $lib_dir/fakeram7_256x256.lib"
  clocks="'clk', 'reg_clk'"
  resets="rst_n: 0, reg_rst_n: 0"
  blackbox="--blackbox stream_group"
fi

# the checker refuses links and inputs in its working folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

seq_lib=$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ref_libs=""
for lib in $seq_lib $macro_libs; do
  ref_libs="$ref_libs --lib $lib"
done
gatesyn ref --top "$level" $ref_libs $blackbox --remove-port scan_out \
  --findings "$out/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1

python3 - "$netlist" "$out/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"\n\s*scan_out,\n", "\n", text, count=1)
text, declarations = re.subn(r"\n(\s*)output (\[\d+:0\] )?scan_out;", r"\n\1wire \2scan_out;", text, count=1)
if ports != 1 or declarations != 1:
    sys.exit("scan_out port not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$out/in/stages"
# At the top each synthesis stage reads the partition as a box too.
if [ "$level" = iquitos_cri ]; then
  for stage in "$out"/in/stages/*.v; do
    cat "$out/in/ref.v.boxes" >> "$stage"
  done
fi
libs=""
for lib in $cell_libs $macro_libs; do
  libs="$libs'$lib', "
done
# At the top the partition is a box of the boxes file on both sides; a Liberty
# cell of the same name would shadow it.
control_rule=""
if [ "$level" = iquitos_cri ]; then
  control_rule="control_rule: off"
fi
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
reset: {$resets}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
$control_rule
JOB

cd "$out"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -h "Verdict" equiv.log || tail -5 equiv.log
exit $status
