#!/bin/sh
# usage: model/murphi/run.sh [output folder]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_SECONDS:-280}
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

failed=0

# check MODEL NAME EXPECTED CONST=VALUE...: one configuration of one model
# EXPECTED is pass, or the property that a planted fault must violate first.
check() {
  model=$1
  name=$2
  expected=$3
  shift 3
  cp "$here/$model.m" "$out/$name.m"
  for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $const : [0-9]*;/  $const : $value;/" "$out/$name.m"
    if ! grep -q "^  $const : $value;" "$out/$name.m"; then
      echo "FAIL: $name: constant $const not found in $model.m" >&2
      failed=1
      return
    fi
  done

  # a planted fault runs on one thread, so that the first violation found is always the same
  count=$threads
  if [ "$expected" != pass ]; then
    count=1
  fi
  if ! rumur --threads "$count" --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL: $name: rumur could not generate the verifier, see $out/$name.gen.log" >&2
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the verifier did not compile, see $out/$name.cc.log" >&2
    failed=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within ${limit}s" >&2
    failed=1
    return
  fi

  # the first line of the error trace names the assertion or invariant
  reason=$(grep -A 2 "error trace for the error" "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  property=$(echo "$reason" | sed -n -e 's/^invariant "\(.*\)" failed$/\1/p' \
    -e 's/^Assertion failed: [^ ]*: \(.*\)$/\1/p')
  clean=0
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    clean=1
  fi

  if [ "$expected" = pass ]; then
    if [ "$clean" -eq 1 ]; then
      echo "PASS: $name: ${states:-?} states in ${seconds}s"
    else
      echo "FAIL: $name: ${reason:-exit status $status}, trace in $out/$name.log" >&2
      failed=1
    fi
  elif [ "$clean" -eq 1 ]; then
    echo "FAIL: $name: no violation found, expected \"$expected\"" >&2
    failed=1
  elif [ "$property" = "$expected" ]; then
    echo "PASS: $name: \"$expected\" violated as expected, ${states:-?} states in ${seconds}s"
  else
    echo "FAIL: $name: ${reason:-exit status $status} instead of \"$expected\", trace in $out/$name.log" >&2
    failed=1
  fi
}

# release 1.0
check fetch_messages messages_two_groups pass SHARED=0
check fetch_messages messages_one_group pass SHARED=1
check reorder_pipeline reorder_pipeline pass HOLDING=0
check reorder_pipeline reorder_pipeline_holding pass HOLDING=1

# release 1.1, a reader may read the segment being written
check fetch_messages messages_r11_two_groups pass SHARED=0 RELEASE=11
check fetch_messages messages_r11_one_group pass SHARED=1 RELEASE=11

# planted faults of release 1.1, each of which must be caught
check fetch_messages messages_r11_flush_writing "segment freed twice" RELEASE=11 FAULT=1
check fetch_messages messages_r11_read_unwritten "word read before it was written" RELEASE=11 FAULT=2
check fetch_messages messages_r11_free_unappended "segment has one owner" RELEASE=11 FAULT=3
check fetch_messages messages_r11_error_credit "segment credits conserved" RELEASE=11 FAULT=4
check fetch_messages messages_r11_flush_reader "reader inside its head segment" RELEASE=11 FAULT=5

exit $failed
