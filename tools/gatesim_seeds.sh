#!/usr/bin/env bash
# usage: tools/gatesim_seeds.sh build DIR LEVEL TOP NETLIST FILE...
#        tools/gatesim_seeds.sh run DIR LEVEL BENCH SEED +PLUSARG...
#        tools/gatesim_seeds.sh table RESULTS JOBS
# build compiles one bench with NETLIST in place of the module LEVEL; every
# other definition of LEVEL among the files is left out. run starts that bench
# from the random state of SEED and leaves one row in DIR/results. table
# gathers the rows of every job in JOBS and fails on a failed or missing row.
set -uo pipefail
action=${1:-}
shift || true

build() {
  local dir=$1 level=$2 top=$3 netlist=$4
  shift 4
  rm -rf "$dir/obj" "$dir/results" "$dir/logs"
  mkdir -p "$dir/results" "$dir/logs"
  local log=$dir/build.log
  command -v poppy > /dev/null || { echo "FAIL gatesim build $level: poppy not found" | tee "$log"; return 1; }
  [ -f "$netlist" ] || { echo "FAIL gatesim build $level: no file $netlist" | tee "$log"; return 1; }
  grep -q "^module $level\b" "$netlist" || { echo "FAIL gatesim build $level: $netlist holds no module $level" | tee "$log"; return 1; }

  local files=("$netlist") file
  for file in "$@"; do
    [ -f "$file" ] || { echo "FAIL gatesim build $level: no file $file" | tee "$log"; return 1; }
    [ "$file" = "$netlist" ] && continue
    grep -q "^module $level\b" "$file" || files+=("$file")
  done
  printf '%s\n' "${files[@]}" > "$dir/files.f"

  # the sign-off's simulator options, in the simulator's own interface to them
  local status=0
  timeout "${GATESIM_BUILD_TIMEOUT:-1200}" poppy verilate --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$dir/obj" -o bench -j 2 \
    -f "$dir/files.f" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
    grep -m 3 -E '^%Error' "$log"
    echo "FAIL gatesim build $level: exit $status, see $log"
    return 1
  fi
  echo "ok   gatesim build $level $top: $(wc -l < "$dir/files.f") files, netlist $(basename "$netlist")"
}

# bist_fault runs are told apart by their macro
run_name() {
  local name="" item
  for item in "$@"; do
    case $item in
      +test=*) name=${item#+test=} ;;
    esac
  done
  for item in "$@"; do
    case $item in
      +stuck_macro=*) name="$name:${item#+stuck_macro=}" ;;
    esac
  done
  echo "${name:-none}"
}

row_of() {
  printf '%-12s %-15s %-36s %4s  %-4s  %s\n' "$@"
}

run() {
  local dir=$1 level=$2 bench=$3 seed=$4
  shift 4
  local name
  name=$(run_name "$@")
  local log=$dir/logs/${name//:/.}.seed$seed.log
  local row=$dir/results/${name//:/.}.seed$seed.txt
  mkdir -p "$dir/results" "$dir/logs"
  rm -f "$row"
  if [ ! -x "$dir/obj/bench" ]; then
    row_of "$level" "$bench" "$name" "$seed" FAIL "no bench built: $(grep -m1 '^FAIL' "$dir/build.log" 2> /dev/null || echo "see $dir/build.log")" | tee "$row"
    return 1
  fi

  # the sign-off's random start, after the run's own plusargs
  local seconds=${GATESIM_TIMEOUT:-900} status=0
  (cd "$dir" && timeout "$seconds" prlimit --fsize=50000000 --core=0 --stack=1000000000 ./obj/bench \
    "$@" +verilator+rand+reset+2 +verilator+seed+"$seed") > "$log" 2>&1 || status=$?
  local first last
  first=$(grep -m1 -E '^(\[[0-9]+\] )?%(Error|Fatal)|^(BENCH FAIL|ERROR|FATAL)|Assertion failed' "$log" | cut -c1-160)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    row_of "$level" "$bench" "$name" "$seed" FAIL "timed out after $seconds s${first:+, first: $first}" | tee "$row"
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
    row_of "$level" "$bench" "$name" "$seed" PASS "" | tee "$row"
  elif [ -n "$first" ]; then
    row_of "$level" "$bench" "$name" "$seed" FAIL "$first" | tee "$row"
  else
    row_of "$level" "$bench" "$name" "$seed" FAIL "exit $status without BENCH PASS: $(grep -v '^\s*$' "$log" | tail -1 | cut -c1-120)" | tee "$row"
  fi
  [ "$(awk '{ print $5 }' "$row")" = PASS ]
}

table() {
  local results=$1 jobs=$2
  [ -s "$jobs" ] || { echo "FAIL gatesim seeds: no runs listed in $jobs"; return 1; }
  local body
  body=$(mktemp)
  local dir level bench seed name row rest
  declare -A seen=()
  while read -r dir level bench seed rest; do
    # shellcheck disable=SC2086
    name=$(run_name $rest)
    row=$dir/results/${name//:/.}.seed$seed.txt
    if [ -n "${seen[$row]:-}" ]; then
      row_of "$level" "$bench" "$name" "$seed" FAIL "another run of this bench has the same name"
    elif [ -s "$row" ]; then
      cat "$row"
    else
      row_of "$level" "$bench" "$name" "$seed" FAIL "no result: the run did not end"
    fi
    seen[$row]=1
  done < "$jobs" > "$body"

  mkdir -p "$(dirname "$results")"
  {
    row_of level bench run seed result "first failing line"
    cat "$body"
    echo
    awk '{ runs[$1 " " $2]++; if ($5 == "PASS") passed[$1 " " $2]++ }
      END { for (key in runs) printf "%s: %d of %d passed\n", key, passed[key], runs[key] }' "$body" | sort
  } > "$results"
  local total failed
  total=$(wc -l < "$body")
  failed=$(awk '$5 != "PASS"' "$body" | wc -l)
  rm -f "$body"
  sed -n '/^$/,$p' "$results" | sed '/^$/d'
  if [ "$failed" -ne 0 ]; then
    awk 'NR > 1 && $5 == "FAIL"' "$results" | head -20
    echo "FAIL gatesim seeds: $failed of $total runs failed, see $results"
    return 1
  fi
  echo "PASS gatesim seeds: $total runs, see $results"
}

case $action in
  build) build "$@" ;;
  run) run "$@" ;;
  table) table "$@" ;;
  *) echo "FAIL gatesim seeds: no action '$action'"; exit 1 ;;
esac
