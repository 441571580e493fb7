#!/usr/bin/env bash
# usage: tools/poppy_check.sh LOG NAME TOP FILE... [+PLUSARG...]
# Runs one bench in the simulator, four-state. It passes only on exit 0 with
# the bench's own PASS line, so a bench that stops early or never starts fails.
set -uo pipefail
log=$1
name=$2
top=$3
shift 3
command -v poppy > /dev/null || { echo "FAIL $name: poppy not found"; exit 1; }
for item in "$@"; do
  case $item in
    +*) ;;
    *) [ -f "$item" ] || { echo "FAIL $name: no file $item"; exit 1; } ;;
  esac
done
mkdir -p "$(dirname "$log")"
status=0
timeout 900 poppy sim --top "$top" --seed 1 --threads 4 --timescale 1ns/1ps -nospecify "$@" > "$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|note|ERROR|FATAL)' "$log" | head -40
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out, see $log"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$log"; then
  echo "FAIL $name: exit $status, see $log"
  exit 1
fi
echo "ok   $name, $(basename "$log")"
