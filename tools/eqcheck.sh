#!/usr/bin/env bash
# usage: tools/eqcheck.sh WORK TOP NETLIST HINTS RTL...
# HINTS is the synthesis stages folder, or "none". CLOCKS lists the clocks (default clk).
# BLACKBOX lists modules that both sides keep as boxes, HELD the inputs held
# at 0 besides scan_en.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
top=$2
netlist=$3
hints=$4
shift 4
clocks=${CLOCKS:-clk}
budget=${EQCHECK_BUDGET_S:-600}
threads=${EQCHECK_THREADS:-4}
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

for command in gatesyn eqcheck python3; do
  command -v "$command" > /dev/null || { echo "FAIL eqcheck $top: $command not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "FAIL eqcheck $top: no netlist $netlist"; exit 1; }

# eqcheck refuses links in the path and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"

# the libraries that synthesis reads
libs=()
for flavour in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    found=$(ls "$libdir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | sort | head -1)
    [ -n "$found" ] || { echo "FAIL eqcheck $top: no $group $flavour library"; exit 1; }
    libs+=("$found")
  done
done
libs+=("$libdir/fakeregfile_128x64.lib" "$libdir/fakeregfile_64x64.lib")

# reference and netlist, both without the scan outputs
lib_options=()
for lib in "$libdir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib "$libdir/fakeregfile_128x64.lib" "$libdir/fakeregfile_64x64.lib"; do
  lib_options+=(--lib "$lib")
done
box_options=()
for module in ${BLACKBOX:-}; do
  box_options+=(--blackbox "$module")
done
if ! gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/findings.txt" "$@" > "$work/ref.log" 2>&1; then
  tail -5 "$work/ref.log"
  echo "FAIL eqcheck $top: the reference was not written"
  exit 1
fi
python3 "$root/scripts/remove_ports.py" --top "$top" --port scan_out "$netlist" "$work/in/net.v"

hint_line=""
if [ "$hints" != none ]; then
  [ -d "$hints" ] || { echo "FAIL eqcheck $top: no hints folder $hints"; exit 1; }
  cp -r "$hints" "$work/in/stages"
  hint_line="hints: ['in/stages']"
fi

quote() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote $clocks)
constants: {$(for port in scan_en ${HELD:-}; do printf '%s: 0, ' "$port"; done | sed 's/, $//')}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
$hint_line
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
$([ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off")
JOB

# only exit 0 is a proof; 2 (no answer) fails like 1
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict:" "$work/eqcheck.out" | sed 's/^.*\] //' | cut -c1-400 || true
if [ "$status" -ne 0 ]; then
  [ "$status" -eq 124 ] && echo "eqcheck $top: timed out"
  echo "FAIL eqcheck $top: exit $status, see $work/eqcheck.out"
  exit 1
fi
echo "PASS eqcheck $top"
