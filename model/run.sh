#!/bin/sh
# usage: run.sh MODEL RUN pass|fail [CONSTANT=VALUE ...], from the scratch folder, with RUMUR_THREADS and MODEL_SECONDS set
set -eu

model=$1
run=$2
expect=$3
shift 3

script=""
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: " "$model" || { echo "$run: $model has no constant $name"; exit 1; }
  script="$script s/^  $name: .*;/  $name: $value;/;"
done
sed "$script" "$model" > "$run.m"

rumur --quiet --threads "$RUMUR_THREADS" --deadlock-detection stuck "$run.m" -o "$run.c"
cc -O2 -mcx16 -o "$run" "$run.c" -lpthread

status=0
start=$(date +%s)
timeout "$MODEL_SECONDS" "./$run" > "$run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$run.log" | tail -n 1)
reason=$(grep -A 2 'error trace for the error' "$run.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
[ -n "$reason" ] || reason=$(grep 'not hit' "$run.log" | head -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$run: FAIL, over $MODEL_SECONDS s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$run.log"; then
    echo "$run: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$run: FAIL, $reason (see $run.log)"
  exit 1
fi
if [ "$status" -eq 1 ] && grep -q 'error trace for the error' "$run.log"; then
  echo "$run: error found as intended, $states states, $seconds s: $reason"
  exit 0
fi
echo "$run: FAIL, the variant found no error (status $status, see $run.log)"
exit 1
