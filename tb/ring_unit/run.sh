#!/bin/bash
# Ring node and capture unit benches

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ring_rtl/verilator
jobs=${JOBS:-2}
failed=0
passed=0

cd "$root" || exit 1
mkdir -p "$out"

# build one bench from its file list, with an optional substitute file
build() {
  local name=$1 list=$2 top=$3
  shift 3
  local files
  files=$(sed "$@" "$list")
  echo "build $name"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module "$top" \
      -Mdir "$out/$name" -o "$name" $files > "$out/$name.build.log" 2>&1; then
    echo "FAIL build $name (see $out/$name.build.log)"
    failed=$((failed + 1))
    return 1
  fi
}

# run one case and keep its log
run() {
  local name=$1 label=$2
  shift 2
  local log="$out/$label.log"
  if "$out/$name/$name" "$@" > "$log" 2>&1 && grep -q ": PASS" "$log"; then
    echo "PASS $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label (see $log)"
    grep -m 3 -E "ERROR|Error|FATAL|watchdog" "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# list the ring node's registers for the reset skew model
# shellcheck disable=SC2046
if ! python3 tb/ring_unit/node_registers.py --top ring_node --clock ring_clk --scope dut \
    --out build/ring_rtl/ring_node_registers.svh $(grep '^rtl/' tb/ring_unit/ring_node.f) rtl/sync_2ff.sv; then
  failed=$((failed + 1))
fi

build ring_node tb/ring_unit/ring_node.f ring_node_tb -e 's/^//'
build ring_node_plain tb/ring_unit/ring_node.f ring_node_tb -e 's#tb/ring_unit/sync_2ff_jitter.sv#rtl/sync_2ff.sv#'
build capture_unit tb/ring_unit/capture_unit.f capture_unit_tb -e 's/^//'

# ring node: nominal clocks, then odd ratios, from random start states
for seed in 1 2 3 4; do
  for clocks in "0.941 8.0" "1.7 7.3" "3.1 5.3" "0.613 11.9" "9.1 8.0"; do
    set -- $clocks
    run ring_node "ring_node_clk$1_ring$2_seed$seed" +clk_ns="$1" +ring_ns="$2" +seed="$seed" \
      +verilator+rand+reset+2 +verilator+seed+"$seed"
  done
done
run ring_node_plain "ring_node_plain_seed5" +seed=5 +verilator+rand+reset+2 +verilator+seed+5

# ring reset just before an edge after three writes, with skew on the node's reset
for seed in 1 2 3; do
  for clocks in "0.941 8.0" "1.7 7.3" "3.1 5.3" "0.613 11.9" "9.1 8.0"; do
    set -- $clocks
    run ring_node "ring_node_reset_skew_clk$1_ring$2_seed$seed" +reset_skew +clk_ns="$1" +ring_ns="$2" \
      +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
  done
done
run ring_node_plain "ring_node_plain_reset_skew_seed5" +reset_skew +seed=5 +verilator+rand+reset+2 +verilator+seed+5

# capture unit: nominal clock, an odd period, and the saturating counters
for seed in 1 2; do
  run capture_unit "capture_unit_clk0.941_seed$seed" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
done
run capture_unit "capture_unit_clk1.37_seed3" +clk_ns=1.37 +seed=3 +verilator+rand+reset+2 +verilator+seed+3
run capture_unit "capture_unit_saturate_seed4" +saturate +seed=4 +verilator+rand+reset+2 +verilator+seed+4

# the same benches in the team's simulator
if [ -x tools/ring_unit.sh ]; then
  if tools/ring_unit.sh; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
else
  echo "FAIL simulator runs: tools/ring_unit.sh is missing"
  failed=$((failed + 1))
fi

echo "ring unit benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
