#!/usr/bin/env bash
# usage: tools/march_run.sh LOG LIMIT FILE... +PLUSARG...
# One march run of the bench in the simulator. A run with +expect_fail=N must
# end with exactly fail bit N set, any other with none. Both must print the
# march's cycle count, read from BIST_CYCLES, within LIMIT.
set -uo pipefail
log=$1
limit=$2
shift 2

files=()
plusargs=()
for item in "$@"; do
  case $item in
    +*) plusargs+=("$item") ;;
    *) files+=("$item") ;;
  esac
done
name=march
for item in "${plusargs[@]}"; do
  case $item in
    +test=* | +stuck_macro=*) name="$name ${item#*=}" ;;
  esac
done

[[ $limit =~ ^[0-9]+$ ]] || { echo "FAIL $name: no cycle limit (got '$limit')"; exit 1; }
command -v poppy > /dev/null || { echo "FAIL $name: poppy not found"; exit 1; }
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "FAIL $name: no file $file"; exit 1; }
done

expected=""
for item in "${plusargs[@]}"; do
  case $item in
    +expect_fail=*) expected=${item#+expect_fail=} ;;
  esac
done

# simulate
mkdir -p "$(dirname "$log")"
seconds=${MARCH_TIMEOUT:-600}
status=0
timeout "$seconds" poppy sim --top rob_tb --seed 1 --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
  "${files[@]}" "${plusargs[@]}" > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out after $seconds s, see $log"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$(grep -v '^\s*$' "$log" | tail -1)" != "BENCH PASS" ]; then
  grep -E '^(BENCH FAIL|ERROR|FATAL|%Error)' "$log" | head -10
  if grep -q 'march fail bits' "$log" && [ -n "$expected" ]; then
    echo "FAIL $name: $(grep -m1 -o 'fail bits [0-9a-fA-F]*' "$log"), expected bit $expected alone, see $log"
  else
    echo "FAIL $name: exit $status without BENCH PASS, see $log"
  fi
  exit 1
fi

# read back the cycle count and the fail bits
if [ -n "$expected" ]; then
  line=$(grep -m1 '^bist_fault: stuck bit in' "$log")
  bits=$(sed -n 's/.*fail bits \([0-9a-fA-F]*\), BIST_STATUS.*/\1/p' <<< "$line")
  cycles=$(sed -n 's/.* after \([0-9]*\) cycles$/\1/p' <<< "$line")
  want=$(printf '%09x' $((1 << expected)))
else
  bits=$(grep -m1 '^bist: the march took' "$log" | sed -n 's/.*fail bits \([0-9a-fA-F]*\)$/\1/p')
  cycles=$(sed -n 's/^FIGURE march_cycles \([0-9]*\)$/\1/p' "$log" | head -1)
  want=000000000
fi
if [ -z "$bits" ] || [ -z "$cycles" ]; then
  echo "FAIL $name: no march result (fail bits '$bits', cycles '$cycles') in $log"
  exit 1
fi
if [ "$((16#$bits))" -ne "$((16#$want))" ]; then
  echo "FAIL $name: fail bits $bits, expected $want, see $log"
  exit 1
fi
if [ "$cycles" -eq 0 ] || [ "$cycles" -gt "$limit" ]; then
  echo "FAIL $name: BIST_CYCLES $cycles, over the limit of $limit or zero"
  exit 1
fi
echo "ok   $name: BIST_CYCLES $cycles of $limit, fail bits $bits"
