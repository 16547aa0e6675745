#!/usr/bin/env bash
# Run make targets and count the results

# Usage: run_parts.sh PART...
#        run_parts.sh --side-by-side LOGS LANE...
# The first form runs the parts one after another. In the second each LANE
# is one word that lists parts to run one after another, and the lanes run
# side by side. Each part then writes LOGS/PART.log, which is printed whole
# when the part ends.
set -u
passed=0
failed=0
failures=()

# parts one after another, their output as it comes
if [[ "${1:-}" != "--side-by-side" ]]; then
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
  exit
fi

logs=$2
shift 2
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result
lock=$logs/print.lock
: > "$lock"
begin=$(date +%s)

# print a block of lines whole, never mixed with another lane's
print_block() {
  flock "$lock" cat
}

# run the parts of one lane, each into its own log
run_lane() {
  local part log start status seconds
  for part in $1; do
    log=$logs/$part.log
    echo "== part $part started, output in $log" | print_block
    start=$(date +%s)
    if ${MAKE:-make} --no-print-directory "$part" > "$log" 2>&1; then
      status=passed
    else
      status=FAILED
    fi
    seconds=$(( $(date +%s) - start ))
    echo "$status $seconds" > "$logs/$part.result"
    { echo "== part $part output"; cat "$log"; echo "== part $part $status in $seconds s"; } | print_block
  done
}

# start every lane in a process group of its own
# A stop of this script then ends each lane with the tools that it runs.
set -m
lanes=()
for lane in "$@"; do
  run_lane "$lane" < /dev/null &
  lanes+=("$!")
done
trap 'for lane in "${lanes[@]}"; do kill -- "-$lane" 2>/dev/null; done; exit 1' INT TERM
wait

# count the parts in the order given, a part without a result as failed
echo "== parts after $(( $(date +%s) - begin )) s"
for lane in "$@"; do
  for part in $lane; do
    status=FAILED
    seconds=-
    [[ -f "$logs/$part.result" ]] && read -r status seconds < "$logs/$part.result"
    printf '   %-24s %-7s %5s s\n' "$part" "$status" "$seconds"
    if [[ "$status" == passed ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$part")
    fi
  done
done

# repeat the end of each failed part's log
for part in "${failures[@]}"; do
  echo "== part $part FAILED, last lines of $logs/$part.log"
  tail -n 40 "$logs/$part.log" 2>/dev/null || echo "   no log"
done
[ "$failed" -eq 0 ] || echo "failed parts: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
