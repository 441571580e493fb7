#!/bin/sh
# a stage runs only when the contents of its inputs or its command changed
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
stamp=$1
shift
key_input=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  if [ -f "$1" ]; then
    key_input="$key_input $1 $(sha256sum < "$1" | cut -c1-64)"
  else
    key_input="$key_input $1 missing"
  fi
  shift
done
shift
# paths count from the project's root, so a stage kept in one checkout is
# kept in another
key=$(printf '%s %s' "$key_input" "$*" | sed "s|$root/||g" | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$(basename "$(dirname "$stamp")")/$(basename "$stamp"): inputs unchanged, kept"
  exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
echo "$key" > "$stamp"
echo "$(basename "$(dirname "$stamp")")/$(basename "$stamp"): ran in $(( $(date +%s) - start )) s"
