#!/bin/bash
# Ring node and capture unit benches in Poppy

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/ring_rtl/poppy
failed=0
passed=0

cd "$root" || exit 1
mkdir -p "$out"

# run one case and keep its log
run() {
  local list=$1 top=$2 label=$3
  shift 3
  local log="$out/$label.log"
  if poppy sim -f "$list" --top "$top" "$@" > "$log" 2>&1 && grep -q ": PASS" "$log"; then
    echo "PASS poppy $label"
    passed=$((passed + 1))
  else
    echo "FAIL poppy $label (see $log)"
    grep -m 3 -E "ERROR|error|FATAL|watchdog" "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# list the ring node's registers for the reset skew model
# shellcheck disable=SC2046
if ! python3 tb/ring_unit/node_registers.py --top ring_node --clock ring_clk --scope dut \
    --out build/ring_rtl/ring_node_registers.svh $(grep '^rtl/' tb/ring_unit/ring_node.f) rtl/sync_2ff.sv; then
  failed=$((failed + 1))
fi

# four states from unknown registers, then two states from random starts
for clocks in "0.941 8.0" "1.7 7.3" "9.1 8.0"; do
  set -- $clocks
  run tb/ring_unit/ring_node.f ring_node_tb "ring_node_4state_clk$1_ring$2" \
    --seed 11 +seed=11 +clk_ns="$1" +ring_ns="$2"
  for seed in 12 13; do
    run tb/ring_unit/ring_node.f ring_node_tb "ring_node_random_clk$1_ring$2_seed$seed" \
      --seed "$seed" +seed="$seed" +clk_ns="$1" +ring_ns="$2" \
      --two-state=random:"$seed" --two-state-module ring_node
  done
done

# ring reset just before an edge after three writes, with skew on the node's reset
for clocks in "0.941 8.0" "1.7 7.3"; do
  set -- $clocks
  run tb/ring_unit/ring_node.f ring_node_tb "ring_node_reset_skew_4state_clk$1_ring$2" \
    --seed 14 +seed=14 +reset_skew +clk_ns="$1" +ring_ns="$2"
  run tb/ring_unit/ring_node.f ring_node_tb "ring_node_reset_skew_random_clk$1_ring$2_seed15" \
    --seed 15 +seed=15 +reset_skew +clk_ns="$1" +ring_ns="$2" --two-state=random:15 --two-state-module ring_node
done

run tb/ring_unit/capture_unit.f capture_unit_tb capture_unit_4state --seed 21 +seed=21
for seed in 22 23; do
  run tb/ring_unit/capture_unit.f capture_unit_tb "capture_unit_random_seed$seed" \
    --seed "$seed" +seed="$seed" --two-state=random:"$seed" --two-state-module capture_unit
done

echo "poppy: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
