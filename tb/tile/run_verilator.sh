#!/usr/bin/env bash
# Tile unit testbench in Verilator

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tile_rtl/verilator}
blocks=${BLOCKS:-600}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

# build with unknown start values drawn at random
echo "tile_tb: building in $build"
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 2 --top-module tile_tb -f tb/tile/tile.f \
  --Mdir "$build/obj" -o tile_tb --x-assign unique --x-initial unique \
  -Wno-TIMESCALEMOD > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "tile_tb: build failed"
  exit 1
}

# run each seed from a random start state
passed=0
failed=0
for seed in "${seeds[@]}"; do
  echo "tile_tb: seed $seed, $blocks blocks"
  if "$build/obj/tile_tb" +seed="$seed" +blocks="$blocks" \
       +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/seed_$seed.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E "ERROR|FAIL|Error" "$build/seed_$seed.log" | head -5
  fi
  grep -E "passed, " "$build/seed_$seed.log" || true
done

echo "tile_tb: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
