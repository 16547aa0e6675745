#!/usr/bin/env bash
# Run make targets one after another and count the results
set -u
passed=0
failed=0
failures=()
for part in "$@"; do
  echo "== part $part"
  start=$(date +%s)
  if ${MAKE:-make} --no-print-directory "$part"; then
    passed=$((passed + 1))
    echo "== part $part passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$part")
    echo "== part $part FAILED in $(( $(date +%s) - start )) s"
  fi
done
[ "$failed" -eq 0 ] || echo "failed parts: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
