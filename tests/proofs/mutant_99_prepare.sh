#!/bin/bash
# usage: mutant_99_prepare.sh
# Writes the header margin case and the file lists of three partition copies: release 1.1's
# RTL, a copy with control mutant 99 on stream 3, and a copy that sends the first word of a
# line without frame start wrong, on which the free line check must fail.
cd "$(dirname "$0")/../.."
rtl=${RTL:-build/r11/rtl}
build=${TRACE_BUILD:-build/mutant_99_trace}

if [ ! -f $rtl/group/buffer_manager.sv ]; then
  echo "FAIL  mutant_99_trace: no RTL in $rtl"
  exit 1
fi
rm -rf $build
mkdir -p $build/cases
python3 tests/proofs/margin_trace.py $build/cases/header_margin > $build/case.log 2>&1 || {
  echo "FAIL  mutant_99_trace: the case was not written, log $build/case.log"
  exit 1
}

# mutated copy, with the term stuck at 0 for stream 3 alone as sign-off draws it
cp -r $rtl $build/rtl_mutant
sed -i "s/(inflight\[s\] & !inflight_header\[s\]));/((s == 3) ? 1'b0 : (inflight[s] \& !inflight_header[s])));/" \
  $build/rtl_mutant/group/buffer_manager.sv

# copy whose lines without frame start have bit 0 of their first word inverted, which in
# this case are the free lines alone
cp -r $rtl $build/rtl_wrong_first
sed -i "s/vid_data <= slot_valid ? formatted : 16'd0;/vid_data <= slot_valid ? (formatted ^ {15'd0, slot_sol \& !slot_sof}) : 16'd0;/" \
  $build/rtl_wrong_first/group/pixel_formatter.sv

for copy in mutant wrong_first; do
  if [ $(diff -r $rtl $build/rtl_$copy | grep -c '^>') -ne 1 ]; then
    echo "FAIL  mutant_99_trace: the $copy copy does not change exactly one line"
    exit 1
  fi
done

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/stream_group_r11.json'))['files']))")
bench="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tb/iquitos_tb_pkg.sv tb/stream_group_tb.sv"
printf '%s\n' $files $bench > $build/rtl.f
for copy in mutant wrong_first; do
  printf '%s\n' ${files//$rtl/$build/rtl_$copy} $bench > $build/$copy.f
done
echo "INFO  mutant_99_trace: $(cat $build/case.log)"
