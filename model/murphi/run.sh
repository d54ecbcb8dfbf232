#!/bin/sh
# Build and run the Murphi models with Rumur; fails on any error or a run past five minutes
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=300
mkdir -p "$build"

command -v rumur >/dev/null || { echo "rumur not found" >&2; exit 1; }

# bank pipeline at both lane counts from one source
sed 's/^  BANK_LANES : 32;$/  BANK_LANES : 16;/' "$here/bank_pipeline.m" > "$build/bank_pipeline_16.m"
grep -q '^  BANK_LANES : 16;$' "$build/bank_pipeline_16.m" || { echo "BANK_LANES not found" >&2; exit 1; }
cp "$here/bank_pipeline.m" "$build/bank_pipeline_32.m"
cp "$here/pass_flow.m" "$build/pass_flow.m"

status=0
for model in bank_pipeline_32 bank_pipeline_16 pass_flow; do
  rumur --threads 2 --colour off "$build/$model.m" -o "$build/$model.c"
  cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

  start=$(date +%s)
  rc=0
  timeout $limit "$build/$model" --colour off > "$build/$model.log" 2>&1 || rc=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$model.log" | tail -n 1)
  if [ $rc -eq 124 ]; then
    echo "$model: FAIL, time-out after $limit s"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$build/$model.log"; then
    echo "$model: FAIL (exit $rc), see $build/$model.log"
    grep -A2 'error trace for the error' "$build/$model.log" || true
    status=1
  else
    echo "$model: PASS, $states, $seconds s"
  fi
done

exit $status
