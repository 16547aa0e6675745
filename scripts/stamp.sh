#!/bin/bash
# Input stamp of a build step

# Usage: stamp.sh STAMP FILE... [-- WORD...]
# STAMP gets the SHA-256 of the files' contents and the words, and is
# rewritten only when that sum changes, so make reruns a step when the
# content of its inputs changes and not when only their dates do.
set -euo pipefail
stamp=$1
shift
files=()
while [[ $# -gt 0 && "$1" != "--" ]]; do
  files+=("$1")
  shift
done
[[ $# -gt 0 ]] && shift
sum=$( { for file in "${files[@]}"; do
           [[ -f "$file" ]] || { echo "stamp: missing input $file" >&2; exit 1; }
           printf '%s\n' "$file"
           sha256sum < "$file"
         done
         printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [[ ! -f "$stamp" || "$(cat "$stamp")" != "$sum" ]]; then
  echo "$sum" > "$stamp"
fi
