#!/bin/bash
# usage: slice_proofs.sh [NAME]
# Proofs on one stream's slice of release 1.1's partition (stream_slice.sv). RTL names the
# patched RTL, PROOFS_BUILD the work folder. With NAME only that proof runs.
cd "$(dirname "$0")/../.."
rtl=${RTL:-build/r11/rtl}
build=${PROOFS_BUILD:-build/proofs_slice}
time_limit=${PROOF_TIME_LIMIT:-1800}
status=0
only=${1:-}

if [ ! -f $rtl/group/buffer_manager.sv ]; then
  echo "FAIL  slice proofs: no RTL in $rtl"
  exit 1
fi

# copy: SOURCE OUT OLD NEW [MODULE NEW_MODULE]
# Exactly one line besides the module's name must change, or the change has drifted from
# the source.
copy() {
  local expected=1
  if [ -n "${5:-}" ]; then
    expected=2
  fi
  sed -e "s/$3/$4/" -e "s/^module ${5:-none}\$/module ${6:-none}/" $1 > $2
  local changed=$(diff $1 $2 | grep -c '^>')
  if [ "$changed" -ne $expected ]; then
    echo "FAIL  $2: $changed lines of $1 changed instead of $expected"
    return 1
  fi
}

# run NAME EXPECT TOP FILE...
# EXPECT is "proved" or "fails" (a counterexample must be found). The proof is k-induction
# of the given depth on the SMT solver, whose base case is a bounded check from reset.
run() {
  local name=$1 expect=$2 top=$3
  shift 3
  local folder=$build/$name
  rm -rf $folder
  mkdir -p $folder
  {
    printf '[options]\nmode prove\ndepth %s\n\n[engines]\nsmtbmc %s\n\n[script]\n' $depth $solver
    printf 'read_slang --top %s' $top
    for file in "$@"; do printf ' %s' $(basename $file); done
    printf '\nhierarchy -top %s\nproc\nflatten\nopt_clean\n' $top
    printf 'cutpoint'
    for wire in $cuts; do printf ' w:u_slice.%s' $wire; done
    printf '\nopt_clean\nformalff -declockgate\nopt_clean\n\n[files]\n'
    for file in "$@"; do echo $(realpath $file); done
  } > $folder/proof.sby
  local start=$(date +%s)
  (cd $folder && timeout $time_limit sby -f proof.sby > sby.log 2>&1)
  local seconds=$(( $(date +%s) - start ))
  local result=undecided
  if grep -q 'DONE (PASS' $folder/sby.log; then
    result=proved
  elif grep -q 'DONE (FAIL' $folder/sby.log; then
    result=fails
  fi
  local trace=$(ls $folder/proof/engine_0/trace*.vcd 2>/dev/null | head -1)
  if [ $result = undecided ]; then
    echo "FAIL  $name: no answer after $seconds s, log $folder/sby.log"
    return 1
  elif [ $result = $expect ] && [ $result = proved ]; then
    echo "PASS  $name: proved in $seconds s"
  elif [ $result = $expect ]; then
    echo "PASS  $name: counterexample after $seconds s, as expected, trace $trace"
  elif [ $result = proved ]; then
    echo "FAIL  $name: proved in $seconds s, where a counterexample was expected"
    return 1
  else
    echo "FAIL  $name: counterexample after $seconds s, trace $trace"
    return 1
  fi
}

mkdir -p $build/src
common="$rtl/common/iquitos_pkg.sv $rtl/common/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v"
slice="$rtl/group/buffer_manager.sv $rtl/group/staging_fifo.sv $rtl/group/pixel_formatter.sv $rtl/group/read_crossbar.sv tests/proofs/stream_slice.sv"
# Yices, because Z3 gave no answer to the induction step in 1,800 s. The model has no
# sum wider than 16 bits, so the caution about Yices and 64-bit sums does not apply.
solver=${PROOF_SOLVER:-yices}

# Cut points, each driven by a free value in every cycle: the segment chains' read
# readiness and frees, and every compare of a line number. The property holds for any
# value of them.
cuts="u_buffer_manager.chained_ready u_buffer_manager.partial_ready u_buffer_manager.present
u_buffer_manager.free_grant u_buffer_manager.header_number u_buffer_manager.not_ahead
u_pixel_formatter.head_number u_pixel_formatter.behind"

# control mutant 104: the header count, on which the first slot's abandon term acts
if [ -z "$only" ] || [ "$only" = header_count ]; then
  depth=4
  run header_count proved header_count_proof $common $slice tests/proofs/header_count_proof.sv || status=1
fi

# check that must fail: the formatter takes a header that it has taken already, which a
# strobe can leave at the FIFO head, more than 4 cycles after reset
if [ -z "$only" ] || [ "$only" = header_count_retaken ]; then
  depth=16
  copy $rtl/group/pixel_formatter.sv $build/src/pixel_formatter.sv \
    'assign head_record = head_first & !head_taken;' 'assign head_record = head_first;' || status=1
  run header_count_retaken fails header_count_proof $common \
    ${slice/$rtl\/group\/pixel_formatter.sv/$build\/src\/pixel_formatter.sv} tests/proofs/header_count_proof.sv || status=1
fi

exit $status
