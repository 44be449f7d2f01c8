#!/bin/bash
# usage: mutant_99_trace.sh
# Plays the stimulus of margin_trace.py on release 1.1's partition and on a copy with control
# mutant 99 on stream 3, and compares their video. It passes when the two differ, which
# shows that the mutant changes the partition's ports.
cd "$(dirname "$0")/../.."
rtl=${RTL:-build/r11/rtl}
build=${TRACE_BUILD:-build/mutant_99_trace}

if [ ! -f $rtl/group/buffer_manager.sv ]; then
  echo "FAIL  mutant_99_trace: no RTL in $rtl"
  exit 1
fi
rm -rf $build
mkdir -p $build/cases
python3 tests/proofs/margin_trace.py $build/cases/header_margin || exit 1

# mutated copy, with the term stuck at 0 for stream 3 alone as sign-off draws it
cp -r $rtl $build/rtl_mutant
sed -i "s/(inflight\[s\] & !inflight_header\[s\]));/((s == 3) ? 1'b0 : (inflight[s] \& !inflight_header[s])));/" \
  $build/rtl_mutant/group/buffer_manager.sv
if [ $(diff -r $rtl $build/rtl_mutant | grep -c '^>') -ne 1 ]; then
  echo "FAIL  mutant_99_trace: the mutation did not change exactly one line"
  exit 1
fi

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/stream_group_r11.json'))['files']))")
bench="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tb/iquitos_tb_pkg.sv tb/stream_group_tb.sv"
for variant in rtl mutant; do
  sources=$files
  if [ $variant = mutant ]; then
    sources=${files//build\/r11\/rtl/$build\/rtl_mutant}
  fi
  if ! verilator --binary --timing -Wno-fatal --top-module stream_group_tb -Mdir $build/$variant -o group_tb \
       --build-jobs 1 $sources $bench > $build/$variant.build.log 2>&1; then
    echo "FAIL  mutant_99_trace: the $variant bench was not built, log $build/$variant.build.log"
    exit 1
  fi
  $build/$variant/group_tb +test=header_margin +case_dir=$build/cases +shown_errors=1000000 \
    +verilator+error+limit+100000000 > $build/$variant.log 2>&1
  grep -o 'cycle [0-9]*: stream [0-9]: word [0-9a-f]*.*' $build/$variant.log > $build/$variant.video
  if [ ! -s $build/$variant.video ]; then
    echo "FAIL  mutant_99_trace: no video from the $variant bench, log $build/$variant.log"
    exit 1
  fi
done

differences=$(diff $build/rtl.video $build/mutant.video | grep -c '^[<>]')
if [ "$differences" -eq 0 ]; then
  echo "FAIL  mutant_99_trace: the mutant's video equals the RTL's"
  exit 1
fi
first=$(diff $build/rtl.video $build/mutant.video | grep -m1 -o 'cycle [0-9]*')
echo "PASS  mutant_99_trace: the video differs in $differences lines from $first on, diff $build/rtl.video $build/mutant.video"
