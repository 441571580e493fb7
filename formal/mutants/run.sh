#!/usr/bin/env bash
# Runs every proof, failing case and cover on the surviving partition mutants
# into build/formal/mutants. A proof must pass, a failing case must end in a
# counterexample and a cover must be reached; anything else fails the run.
# Usage: formal/mutants/run.sh [-j JOBS] [NAME ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/formal/mutants
out=$root/build/formal/mutants
jobs=3
limit=${MUTANT_PROOF_LIMIT:-3600}

while getopts "j:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    *) echo "usage: $0 [-j JOBS] [NAME ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# file, task, expected result
runs=(
  "pending_reset word60 proof"
  "pending_reset word48 proof"
  "pending_reset word60_one_cycle_reset counterexample"
  "pending_reset word48_one_cycle_reset counterexample"
  "pending_reset word60_taken cover"
  "pending_reset word48_taken cover"
  "clear_take proof proof"
  "clear_take events_in_clear counterexample"
  "hold_to_event ingress proof"
  "hold_to_event arrival proof"
  "hold_to_event release proof"
  "hold_to_event resets proof"
  "hold_to_event ingress_one_cycle_early counterexample"
  "hold_to_event arrival_one_cycle_early counterexample"
  "hold_to_event release_one_cycle_early counterexample"
  "hold_to_event resets_one_cycle_late counterexample"
  "read_word proof proof"
  "read_word held_word_free counterexample"
  "read_word csr proof"
  "read_word csr_without_power_up_reset counterexample"
  "skipped_head pop_offset proof"
  "skipped_head pass_count proof"
  "skipped_head grant proof"
  "skipped_head returns proof"
  "skipped_head pop_offset_free_grants counterexample"
  "skipped_head pass_count_free_grants counterexample"
  "skipped_head grant_without_power_up_reset counterexample"
  "skipped_head returns_valid_fields_free counterexample"
  "skipped_head pop_offset_idle_register cover"
  "skipped_head pass_count_behind cover"
)

# mutated copies, and copies without the checker lines that the SystemVerilog
# reader cannot take (the mutant draw reads the RTL without them as well)
derive() {
  local source=$1 diff=$2 target=$3
  mkdir -p "$(dirname "$target")"
  rm -f "$target"
  if ! patch --silent --force --no-backup-if-mismatch --reject-file=- -o "$target" "$root/rtl/$source" "$here/$diff"; then
    echo "cannot apply $diff to rtl/$source" >&2
    exit 1
  fi
}

mkdir -p "$out/src"
derive rob_counter_pipe.sv pending_reset/word60.diff "$out/src/word60/rob_counter_pipe_mutant.sv"
derive rob_counter_pipe.sv pending_reset/word48.diff "$out/src/word48/rob_counter_pipe_mutant.sv"
derive rob_counter_pipe.sv clear_take/pipe1.diff "$out/src/pipe1/rob_counter_pipe_mutant.sv"
derive rob_counters.sv common/counters_checks.diff "$out/src/common/rob_counters.sv"
derive rob_staging.sv common/staging_checks.diff "$out/src/common/rob_staging.sv"
derive rob_slot_state.sv common/slot_state_checks.diff "$out/src/common/rob_slot_state.sv"

# one task: sby's own return code decides, 0 pass, 2 counterexample
run_one() {
  local file=$1 task=$2 expected=$3
  local name=${file}_${task}
  local start code result verdict
  start=$(date +%s)
  set +e
  (cd "$here/$file" && timeout "$limit" sby -f "$file.sby" "$task" -d "$out/$name" > "$out/$name.log" 2>&1)
  code=$?
  set -e
  case $code in
    0) result=pass ;;
    2) result=counterexample ;;
    4) result=undecided ;;
    124) result=timeout ;;
    *) result=error ;;
  esac
  case $expected:$result in
    proof:pass | cover:pass | counterexample:counterexample) verdict=ok ;;
    *) verdict=FAILED ;;
  esac
  # a cover passes only with the cover statement reached, and a failing case
  # only with a trace
  if [ "$verdict" = ok ] && [ "$expected" = cover ] && ! grep -q "reached cover statement" "$out/$name.log"; then
    verdict=FAILED
  fi
  if [ "$verdict" = ok ] && [ "$expected" = counterexample ] && ! grep -q "counterexample trace" "$out/$name.log"; then
    verdict=FAILED
  fi
  printf '%-7s %-14s %-28s %-15s %-15s %5d s\n' "$verdict" "$file" "$task" "$expected" "$result" $(($(date +%s) - start)) | tee "$out/$name.result"
}

export -f run_one
export here out limit

selected=()
for entry in "${runs[@]}"; do
  read -r file task expected <<< "$entry"
  if [ $# -eq 0 ]; then
    selected+=("$entry")
    continue
  fi
  for name in "$@"; do
    if [ "$name" = "$file" ] || [ "$name" = "${file}_${task}" ]; then
      selected+=("$entry")
    fi
  done
done

if [ ${#selected[@]} -eq 0 ]; then
  echo "no run matches $*" >&2
  exit 2
fi

for entry in "${selected[@]}"; do
  read -r file task expected <<< "$entry"
  rm -f "$out/${file}_${task}.result"
done

printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"'

failed=0
for entry in "${selected[@]}"; do
  read -r file task expected <<< "$entry"
  if ! grep -q '^ok ' "$out/${file}_${task}.result" 2>/dev/null; then
    failed=$((failed + 1))
  fi
done

echo "${#selected[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
