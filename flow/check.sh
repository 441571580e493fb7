#!/bin/sh
level=$1
def=$2
legal=${3:-1}
lefs=""
if [ "$level" = rob_top ]; then
  lefs="$(dirname "$def")/../views/rob_slice.lef $(dirname "$def")/../views/rob_release.lef"
fi
status=0
LEVEL=$level DEF=$def LEGAL=$legal EXTRA_LEFS="$lefs" \
  openroad -exit "$(dirname "$0")/check_floorplan.tcl" > "$def.check" 2>&1 || status=$?
grep -E '^(ok|open|FAIL|note|     chain|floorplan check)' "$def.check" || true
exit $status
