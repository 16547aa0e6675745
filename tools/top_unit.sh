#!/bin/bash
# Top unit bench in Poppy

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/top_rtl/poppy
failed=0
passed=0

cd "$root" || exit 1
mkdir -p "$out"

# run one case and keep its log
run() {
  local label=$1
  shift
  local log="$out/$label.log"
  echo "run poppy $label"
  if poppy sim -f tb/top_unit/top_unit.f --top top_tb "$@" > "$log" 2>&1 && grep -q "TOP UNIT PASS" "$log"; then
    echo "PASS poppy $label"
    passed=$((passed + 1))
  else
    echo "FAIL poppy $label (see $log)"
    grep -m 3 -E "ERROR|Error|FATAL|watchdog" "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# four states from unknown registers, then two states from a random start
run main_4state --seed 1
run rates_4state --seed 2 +rates
run main_random --seed 3 --two-state=random:3 --two-state-module dpd_top
run tables_4state --seed 4 +tables
run output_reset_4state --seed 5 +output_reset
run posted_weight_4state --seed 6 +posted_weight
run posted_phases_4state --seed 7 +posted_phases
run posted_set_4state --seed 8 +posted_set

echo "poppy: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
