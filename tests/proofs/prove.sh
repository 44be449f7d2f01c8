#!/bin/bash
# usage: prove.sh NAME EXPECT SOURCE MODULE OLD NEW [DEFINE...]
# EXPECT is "proved" or "fails" (a check that must find a counterexample).
set -u
name=$1
expect=$2
source=$3
module=$4
old=$5
new=$6
shift 6
defines="$*"
out=${PROOFS_BUILD:-build/proofs}/$name
time_limit=${PROOF_TIME_LIMIT:-600}
rm -rf $out
mkdir -p $out

# mutated copy
# Exactly one line must change, or the mutation has drifted from the source.
sed -e "s/^module $module (/module ${module}_mutant (/" -e "s/$old/$new/" $source > $out/mutant.sv
changed=$(( $(diff $source $out/mutant.sv | grep -c '^>') - 1 ))
if [ "$changed" -ne 1 ]; then
  echo "FAIL  proof_$name: the mutation changed $changed lines of $source instead of one"
  exit 1
fi

# miter as an AIGER model
# Both clocks and every flop run on the solver's own time steps, so any phase and ratio of
# reg_clk and clk is covered, and the clock gates' latches are kept.
cat > $out/model.ys <<YOSYS
read_slang --top reg_bridge_miter $(for d in $defines; do echo -n "-D$d "; done) rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v $source $out/mutant.sv tests/proofs/reg_bridge_miter.sv
read_verilog -formal $(for d in $defines; do echo -n "-D$d "; done) tests/proofs/reset_rule.v tests/proofs/clock_rule.v tests/proofs/reg_bridge_proof.v
hierarchy -top reg_bridge_proof
proc
flatten
opt_clean
setundef -init -zero
clk2fflogic
write_rtlil $out/model.il
dffunmap
setundef -undriven -anyseq
opt -fast
delete -output
techmap
opt_clean
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -ywmap $out/model.ywa $out/model.aig
YOSYS
if ! TMPDIR=/tmp yosys -q -l $out/model.log $out/model.ys > /dev/null 2>&1; then
  echo "FAIL  proof_$name: the model was not built, log $out/model.log"
  exit 1
fi

# property directed reachability from the all-zero state
start=$(date +%s)
timeout $time_limit yosys-abc -c "read_aiger $out/model.aig; fold; strash; pdr; write_cex -a $out/counterexample.aiw" > $out/pdr.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if grep -q 'Property proved' $out/pdr.log; then
  result=proved
elif grep -q 'was asserted in frame' $out/pdr.log; then
  result=fails
  frame=$(grep -o 'asserted in frame [0-9]*' $out/pdr.log | grep -o '[0-9]*$')
  yosys-witness aiw2yw $out/counterexample.aiw $out/model.ywa $out/counterexample.yw > /dev/null 2>&1 &&
    yosys -q -p "read_rtlil $out/model.il; sim -r $out/counterexample.yw -scope reg_bridge_proof -vcd $out/counterexample.vcd" > $out/replay.log 2>&1
else
  result=undecided
fi

if [ $result = undecided ]; then
  echo "FAIL  proof_$name: no answer after $seconds s (exit status $status), log $out/pdr.log"
  exit 1
elif [ $result = $expect ] && [ $result = proved ]; then
  echo "PASS  proof_$name: proved in $seconds s"
elif [ $result = $expect ]; then
  echo "PASS  proof_$name: counterexample in frame $frame after $seconds s, as expected"
elif [ $result = proved ]; then
  echo "FAIL  proof_$name: proved in $seconds s, where a counterexample was expected"
  exit 1
else
  echo "FAIL  proof_$name: counterexample in frame $frame after $seconds s, trace $out/counterexample.vcd"
  exit 1
fi
