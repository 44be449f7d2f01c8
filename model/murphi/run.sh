#!/bin/sh
# usage: model/murphi/run.sh [output folder]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_SECONDS:-280}
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

failed=0

# check MODEL NAME CONST VALUE: one configuration of one model
check() {
  model=$1
  name=$2
  sed "s/^  $3 : [0-9]*;/  $3 : $4;/" "$here/$model.m" > "$out/$name.m"
  if ! grep -q "^  $3 : $4;" "$out/$name.m"; then
    echo "FAIL: $name: constant $3 not found in $model.m" >&2
    failed=1
    return
  fi

  if ! rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1; then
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
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS: $name: ${states:-?} states in ${seconds}s"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within ${limit}s" >&2
    failed=1
  else
    reason=$(grep -A 2 "error trace for the error" "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    echo "FAIL: $name: ${reason:-exit status $status}, trace in $out/$name.log" >&2
    failed=1
  fi
}

check fetch_messages messages_two_groups SHARED 0
check fetch_messages messages_one_group SHARED 1
check reorder_pipeline reorder_pipeline HOLDING 0
check reorder_pipeline reorder_pipeline_holding HOLDING 1

exit $failed
