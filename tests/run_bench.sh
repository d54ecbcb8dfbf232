#!/usr/bin/env bash
# Runs every bench test on the simulator or Verilator; exits 1 on any failure.
# Usage: tests/run_bench.sh [sim|verilator] [FILELIST] [BUILD_DIR]
# BENCH_EXTRA_RUNS names further runs, separated by commas, that only a
# patched bench has (as in "+test=rows").
set -u

simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/.." && pwd)
filelist=${2:-$root/tb/sutri_tb.f}
build=${3:-$root/build/bench_$simulator}

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=shared_edge"
  "+test=forward"
  "+test=backpressure"
  "+test=commit"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=empty_path"
  "+test=gradient"
)
if [ -n "${BENCH_EXTRA_RUNS:-}" ]; then
  IFS=, read -r -a extra_runs <<< "$BENCH_EXTRA_RUNS"
  runs+=("${extra_runs[@]}")
fi

mkdir -p "$build"
cd "$root"

# file list with absolute paths, so that a copied RTL folder can stand in
sed "s#^\([^/]\)#$root/\1#" "$filelist" > "$build/files.f"

case $simulator in
  verilator)
    # An old binary must not stand in for a build that failed.
    rm -f "$build/obj/sutri_tb"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module sutri_tb -f "$build/files.f" -Mdir "$build/obj" -o sutri_tb \
      --build-jobs 2 > "$build/build.log" 2>&1
    if [ ! -x "$build/obj/sutri_tb" ]; then
      echo "bench build failed, see $build/build.log"
      exit 1
    fi
    ;;
  sim)
    # the simulator's command comes from the tool include, through make
    [ -n "${SIMULATE:-}" ] || { echo "SIMULATE is not set: run through make bench"; exit 1; }
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 1
    ;;
esac

passed=0
failed=0
start=$(date +%s)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/sutri_tb" $run +period_ns=1 > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    timeout 300 $SIMULATE -f "$build/files.f" --top sutri_tb --seed 1 $run +period_ns=1 > "$log" 2>&1
  fi
  status=$?
  last=$(grep -v '^- \|^[a-z]*: \|warning' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|ERROR" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (log $log)"
  fi
  grep '^FIGURE' "$log"
done
echo "bench time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
