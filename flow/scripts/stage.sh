#!/usr/bin/env bash
# usage: stage.sh OUTPUT INPUT... -- COMMAND...
set -euo pipefail

output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# the key covers the name and content of every input, so dates never matter
key=$(for input in "${inputs[@]}"; do
  printf '%s\n' "$input"
  sha256sum < "$input"
done | sha256sum | cut -d' ' -f1)

stamp=$output.key
if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$(basename "$output"): inputs unchanged, skipped"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$key" > "$stamp"
echo "$(basename "$output"): done in $(( $(date +%s) - start )) s"
