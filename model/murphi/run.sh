#!/bin/bash
# Each variant must fail with its own message, which shows that the check
# catches the fault that the design avoids.
set -u
cd "$(dirname "$0")/../.."

out=build/murphi
limit=300
threads=4
mkdir -p "$out"
failures=0

# check NAME MODEL EXPECT [SETTING=VALUE | bound=N | safety]...
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  local options=(--quiet --threads "$threads" --deadlock-detection off)
  cp "model/murphi/$model.m" "$source"

  for setting in "$@"; do
    case $setting in
      bound=*)
        options+=(--bound "${setting#bound=}")
        ;;
      safety)
        sed -i '/^liveness/,$d' "$source"
        ;;
      stuck)
        options+=(--deadlock-detection stuck)
        ;;
      *=*)
        local key=${setting%%=*} value=${setting#*=}
        if ! grep -q "^  $key: " "$source"; then
          echo "$name: no constant $key in $model.m"
          failures=$((failures + 1))
          return
        fi
        sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
        ;;
    esac
  done

  if ! rumur "${options[@]}" --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.gen.log" 2>&1; then
    echo "$name: does not build, see $out/$name.gen.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local code=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^\s+[0-9]+ states,' "$out/$name.log" | tail -1 | awk '{print $1}')

  local result
  if [ "$code" -eq 124 ]; then
    result="timed out after $limit s"
  elif grep -q 'No error found' "$out/$name.log"; then
    result=pass
  else
    result=$(grep -A2 'error trace for the error' "$out/$name.log" | grep -v 'error trace' | grep . | head -1 | sed 's/^\s*//')
    [ -n "$result" ] || result="exit code $code"
  fi

  local verdict=ok
  if [ "$expect" = pass ]; then
    [ "$result" = pass ] || verdict=FAIL
  else
    case $result in
      *"$expect"*) ;;
      *) verdict=FAIL ;;
    esac
  fi
  [ "$verdict" = ok ] || failures=$((failures + 1))
  printf '%-28s %-4s %10s states %4d s  %s\n' "$name" "$verdict" "${states:-?}" "$seconds" "$result"
}

# ordering rules of one domain
check ordering ordering pass stuck
check ordering_no_record ordering deadlock stuck AHEAD_RECORD=false

# grant loop, one domain per slice
check grant_loop grant_loop pass
check grant_loop_run7 grant_loop pass RUN_MAX=7
check grant_loop_losses grant_loop pass LOSSES=true
check grant_loop_two_domains grant_loop pass LOCALS=2 bound=12 safety

# faults the design avoids
check grant_loop_run4 grant_loop "saturated run report without a grant" RUN_MAX=4
check grant_loop_window3 grant_loop "grant for a domain with no filled slot" INFLIGHT_WINDOW=3
check grant_loop_room grant_loop "staging buffer overflow" ROOM_COUNTS_INFLIGHT=false
check grant_loop_token_wait grant_loop "waits too long for the token" LOSSES=true "LOSS_WAIT_MAX=SLICES - 1"

if [ "$failures" -ne 0 ]; then
  echo "$failures model checks did not give the expected result"
  exit 1
fi
echo "all model checks gave the expected result"
