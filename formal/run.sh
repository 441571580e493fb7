#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")"
out=../build/formal
limit=${PROOF_SECONDS:-1800}
proofs="small_pdr small_kind"
if [ "${FULL:-0}" = 1 ]; then
  proofs="$proofs full_pdr full_kind"
fi
traces="starved_skips_small starved_releases_small starved_skips_full"

# abc stalls with a long TMPDIR
export TMPDIR=/tmp
mkdir -p "$out"

# small package
sed -e 's/DOMAINS = 64;/DOMAINS = 8;/' \
    -e 's/DOMAIN_WIDTH = 6;/DOMAIN_WIDTH = 3;/' \
    -e 's/LOCAL_WIDTH = 4;/LOCAL_WIDTH = 1;/' \
    -e 's/PENDING_WIDTH = 8;/PENDING_WIDTH = 6;/' \
    ../rtl/rob_pkg.sv > "$out/rob_pkg_small.sv"
changed=$(diff ../rtl/rob_pkg.sv "$out/rob_pkg_small.sv" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
  echo "small package: $changed of 4 sizes replaced"
  exit 1
fi

status_of() {
  local dir=$1 code=$2
  if [ "$code" -eq 124 ]; then
    echo TIMEOUT
  elif [ -s "$dir/status" ]; then
    awk '{print $1; exit}' "$dir/status"
  else
    echo ERROR
  fi
}

run_task() {
  local seconds=$1 config=$2 task=$3 dir=$4
  timeout "$seconds" sby -f -d "$dir" "$config" $task > "$dir.log" 2>&1
  echo $? > "$dir.code"
}

# proofs, at most four prover processes
rm -rf "$out"/loss_token "$out"/pending_room_*
run_task "$limit" loss_token.sby "" "$out/loss_token" &
for task in $proofs; do
  if [ "$task" = full_pdr ]; then
    wait
  fi
  run_task "$limit" pending_room.sby "$task" "$out/pending_room_$task" &
done
wait

# the known counterexamples, replayed into waveforms
for task in $traces; do
  dir=$out/pending_room_$task
  run_task 1200 pending_room.sby "$task" "$dir"
  if [ -s "$dir/engine_0/trace.aiw" ]; then
    yosys-witness aiw2yw "$dir/engine_0/trace.aiw" "$dir/model/design_aiger.ywa" "$dir/trace.yw" > /dev/null
    yosys -q -l "$dir/replay.log" -p "read_rtlil $dir/model/design_prep.il; sim -r $dir/trace.yw -hdlname -vcd $dir/trace.vcd" > /dev/null 2>&1
  fi
done

# results
failed=0
printf '%-24s %-8s %s\n' task result seconds
for task in loss_token $proofs $traces; do
  dir=$out/$task
  [ "$task" = loss_token ] || dir=$out/pending_room_$task
  result=$(status_of "$dir" "$(cat "$dir.code" 2>/dev/null || echo 1)")
  seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' "$dir.log" 2>/dev/null | grep -o '([0-9]*)' | tr -d '()')
  printf '%-24s %-8s %s\n' "$task" "$result" "${seconds:--}"
  case $task in
    starved_*)
      grep -h 'failed assertion\|Assertion .* failed' "$dir.log" "$dir/replay.log" 2>/dev/null | sed 's/^/    /'
      grep -h 'was asserted in frame' "$dir.log" 2>/dev/null | sed 's/.*engine_0: /    /'
      ;;
    *)
      [ "$result" = PASS ] || failed=1
      ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "pending_room: NOT PROVED"
  exit 1
fi
echo "pending_room: PROVED"
