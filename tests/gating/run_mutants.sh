#!/usr/bin/env bash
# Runs the access check on each tests/faults/gating_*.patch applied to a copy
# of the gated RTL, at 32 and 16 lanes, and the bench on any survivor.
# Usage: tests/gating/run_mutants.sh [GATING_SOURCE] [WORK_FOLDER]
# Exits 1 when a mutant survives or a run cannot be built.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(cd "${1:-$root/build/lp/gating/src}" && pwd) || exit 1
work=${2:-$root/build/checks/gating_mutants}

[ -n "${SIMULATE:-}" ] || { echo "SIMULATE is not set: run through make check-gating-mutants"; exit 1; }
[ -d "$source/rtl" ] || { echo "no RTL in $source"; exit 1; }

patches=("$root"/tests/faults/gating_*.patch)
[ -e "${patches[0]}" ] || { echo "no gating mutants in tests/faults"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# copy of the RTL with the patch applied, at 32 lanes and at 16
prepare() {
  local folder=$1 patch=$2
  mkdir -p "$folder/32" "$folder/16"
  cp -r "$source/rtl" "$folder/32/rtl"
  if [ -n "$patch" ] && ! patch -d "$folder/32" -p1 --no-backup-if-mismatch < "$patch" > "$folder/patch.log" 2>&1; then
    return 1
  fi
  cp -r "$folder/32/rtl" "$folder/16/rtl"
  sed -i 's/\(localparam int BANK_LANES *= *\)32;/\116;/' "$folder/16/rtl/sutri_pkg.sv"
  grep -q 'BANK_LANES *= *16;' "$folder/16/rtl/sutri_pkg.sv" || return 1
  for lanes in 32 16; do
    grep -E '^(rtl|tests/models)/' "$root/tb/sutri_tb.f" \
      | sed "s#^rtl/#$folder/$lanes/rtl/#; s#^tests/#$root/tests/#" > "$folder/$lanes/files.f"
    echo "$source/model/sutri_model_pkg.sv" >> "$folder/$lanes/files.f"
  done
}

# 0 pass, 1 fail, 2 not built or not started
access() {
  local folder=$1 lanes=$2
  local log=$folder/$lanes/access.log
  (cd "$folder/$lanes" && timeout 600 $SIMULATE -f files.f +incdir+"$root/tests/targets" \
    "$root/tests/gating/access_tb.sv" --top access_tb > "$log" 2>&1)
  local status=$?
  grep -q '^access check: ' "$log" || return 2
  [ $status -eq 0 ] && grep -q '^ACCESS PASS$' "$log" && return 0
  return 1
}

first_message() {
  grep -m 1 -E '^ERROR|ACCESS FAIL' "$1" | sed 's/^ERROR at cycle [0-9]*: //'
}

failed=0

clean=$work/clean
if ! prepare "$clean" ""; then
  echo "FAIL the clean copy could not be made"
  exit 1
fi
for lanes in 32 16; do
  access "$clean" $lanes
  case $? in
    0) echo "pass      unmutated RTL at $lanes lanes" ;;
    1) echo "FAIL      unmutated RTL at $lanes lanes: $(first_message "$clean/$lanes/access.log")"; failed=1 ;;
    *) echo "FAIL      unmutated RTL at $lanes lanes not built, see $clean/$lanes/access.log"; failed=1 ;;
  esac
done
[ $failed -eq 0 ] || exit 1

killed=0
survived=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  folder=$work/$name
  if ! prepare "$folder" "$patch"; then
    echo "FAIL      $name does not apply, see $folder/patch.log"
    failed=1
    continue
  fi
  killers=()
  message=""
  built=1
  for lanes in 32 16; do
    access "$folder" $lanes
    case $? in
      0) ;;
      1)
        killers+=("$lanes lanes")
        [ -n "$message" ] || message=$(first_message "$folder/$lanes/access.log")
        ;;
      *)
        echo "FAIL      $name at $lanes lanes not built, see $folder/$lanes/access.log"
        failed=1
        built=0
        ;;
    esac
  done
  [ $built -eq 1 ] || continue

  # a survivor of the access check gets the bench's runs
  if [ ${#killers[@]} -eq 0 ]; then
    sed -E "s#^(tb|model)/#$source/\1/#; s#^rtl/#$folder/32/rtl/#" "$root/tb/sutri_tb.f" > "$folder/bench.f"
    if ! "$root/tests/run_bench.sh" sim "$folder/bench.f" "$folder/bench" > "$folder/bench.log" 2>&1; then
      if grep -q '^FAIL ' "$folder/bench.log"; then
        killers+=("bench")
        message=$(grep -m 1 '^FAIL ' "$folder/bench.log")
      else
        echo "FAIL      $name: the bench did not run, see $folder/bench.log"
        failed=1
      fi
    fi
  fi

  if [ ${#killers[@]} -gt 0 ]; then
    killed=$((killed + 1))
    echo "killed    $name (${killers[*]}): $message"
  else
    survived=$((survived + 1))
    echo "SURVIVED  $name"
  fi
done

echo "mutants: $killed killed, $survived survived"
[ $failed -eq 0 ] && [ $survived -eq 0 ]
