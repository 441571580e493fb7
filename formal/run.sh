#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")"
out=../build/formal
limit=${PROOF_SECONDS:-1800}
proofs="small_pdr small_kind"
if [ "${FULL:-0}" = 1 ]; then
  proofs="$proofs full_pdr full_kind"
fi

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

# results
failed=0
printf '%-24s %-8s %s\n' task result seconds
for task in loss_token $proofs; do
  dir=$out/$task
  [ "$task" = loss_token ] || dir=$out/pending_room_$task
  result=$(status_of "$dir" "$(cat "$dir.code" 2>/dev/null || echo 1)")
  seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' "$dir.log" 2>/dev/null | grep -o '([0-9]*)' | tr -d '()')
  printf '%-24s %-8s %s\n' "$task" "$result" "${seconds:--}"
  [ "$result" = PASS ] || failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "pending_room: NOT PROVED"
  exit 1
fi
echo "pending_room: PROVED"
