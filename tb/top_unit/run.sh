#!/bin/bash
# Top unit bench in Verilator

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top_rtl/verilator
jobs=${JOBS:-3}
failed=0
passed=0

cd "$root" || exit 1
mkdir -p "$out"

# build the bench once, with unknown and random start values available
echo "build top_tb"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module top_tb \
    -Mdir "$out/top_tb" -o top_tb -f tb/top_unit/top_unit.f > "$out/build.log" 2>&1; then
  echo "FAIL build (see $out/build.log)"
  echo "top unit bench: 0 passed, 1 failed"
  exit 1
fi

# run one case and keep its log
run() {
  local label=$1
  shift
  local log="$out/$label.log"
  echo "run $label"
  if "$out/top_tb/top_tb" "$@" > "$log" 2>&1 && grep -q "TOP UNIT PASS" "$log"; then
    echo "PASS $label ($(grep -h FIGURE "$log" | tr '\n' ' '))"
    passed=$((passed + 1))
  else
    echo "FAIL $label (see $log)"
    grep -m 3 -E "Error|FATAL|watchdog" "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# main sequence and rate sweep, each from several random start states
for seed in 1 2 3; do
  run "main_seed$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
  run "rates_seed$seed" +rates +verilator+rand+reset+2 +verilator+seed+"$seed"
done

# the same bench in the team's simulator
if [ -x tools/top_unit.sh ]; then
  if tools/top_unit.sh; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
else
  echo "FAIL simulator runs: tools/top_unit.sh is missing"
  failed=$((failed + 1))
fi

echo "top unit bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
