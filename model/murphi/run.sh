#!/bin/sh
# Build and run the Murphi models with Rumur; fails on any error or a run past five minutes
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=300
mkdir -p "$build"

command -v rumur >/dev/null || { echo "rumur not found" >&2; exit 1; }

# copy of a bank model with its lane count and variant set
derive() {
  sed -e "s/^  BANK_LANES : 32;\$/  BANK_LANES : $3;/" \
      -e "s/^  VARIANT    : 0;\$/  VARIANT    : $4;/" "$here/$1.m" > "$build/$2.m"
  grep -q "^  BANK_LANES : $3;\$" "$build/$2.m" || { echo "BANK_LANES not found in $1.m" >&2; exit 1; }
  if [ "$4" != 0 ]; then
    grep -q "^  VARIANT    : $4;\$" "$build/$2.m" || { echo "VARIANT not found in $1.m" >&2; exit 1; }
  fi
}

# compile and run one model with the given threads, setting rc and seconds
verify() {
  rumur --threads "$2" --colour off "$build/$1.m" -o "$build/$1.c"
  cc -O2 -mcx16 -o "$build/$1" "$build/$1.c" -lpthread

  start=$(date +%s)
  rc=0
  timeout $limit "$build/$1" --colour off < /dev/null > "$build/$1.log" 2>&1 || rc=$?
  seconds=$(( $(date +%s) - start ))
}

derive bank_pipeline bank_pipeline_32 32 0
derive bank_pipeline bank_pipeline_16 16 0
cp "$here/pass_flow.m" "$build/pass_flow.m"
derive bank_rows bank_rows_32 32 0
derive bank_rows bank_rows_16 16 0

status=0
for model in bank_pipeline_32 bank_pipeline_16 pass_flow bank_rows_32 bank_rows_16; do
  verify $model 2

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

# Each broken variant of the row model must fail on its own check. One
# thread keeps the search order, and so the trace, the same from run to run.
while read -r lanes variant message; do
  model=bank_rows_${lanes}_v$variant
  derive bank_rows "$model" "$lanes" "$variant"
  verify "$model" 1

  if [ $rc -eq 124 ]; then
    echo "$model: FAIL, time-out after $limit s"
    status=1
  elif grep -qF "$message" "$build/$model.log"; then
    echo "$model: fails as it must ($message)"
  else
    echo "$model: FAIL, expected \"$message\", see $build/$model.log"
    status=1
  fi
done <<EOF
32 1 row forwarded that the block ahead did not write
16 1 row forwarded at 16 lanes
32 2 row forwarded that the block ahead did not write
32 3 invariant "macro contents equal reference" failed
16 4 skipped row written
32 5 invariant "macro contents equal reference" failed
32 6 skipped row written
32 7 read differs from reference
32 8 invariant "macro contents equal reference" failed
16 9 row forwarded at 16 lanes
32 10 undefined row data taken
EOF

exit $status
