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

# build the bench from a file list, with unknown and random start values available
build() {
  local list=$1
  local dir=$2
  echo "build top_tb from $list"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module top_tb \
      -Mdir "$dir/top_tb" -o top_tb -f "$list" > "$dir/build.log" 2>&1; then
    echo "FAIL build (see $dir/build.log)"
    return 1
  fi
}

# The register file's layer words lose the reset term of their clock gates
# in a copy of the RTL. The tables case must fail on it, and it counts only
# when it reports the set 3 layer 1 word, so a crash or a time-out is no pass.
if [ "${1:-}" = "--reset-bad" ]; then
  bad=$root/build/top_rtl/reset_bad
  term='|| !leaf_rst_n[s * 7 + l]'
  rm -rf "$bad"
  mkdir -p "$bad"
  cp -r rtl "$bad/rtl"

  # drop the reset term from the layer gate enable
  echo "copy rtl to $bad/rtl without '$term' in the layer gate enable"
  file=$bad/rtl/register_file.sv
  count=$(grep -o -F -- "$term" "$file" | wc -l)
  if [ "$count" -ne 1 ]; then
    echo "FAIL reset-bad: '$term' found $count times in rtl/register_file.sv, expected once"
    echo "top unit reset-bad: 0 passed, 1 failed"
    exit 1
  fi
  text=$(<"$file")
  printf '%s\n' "${text/"$term"/}" > "$file"
  if grep -q -F -- "$term" "$file" || cmp -s rtl/register_file.sv "$file"; then
    echo "FAIL reset-bad: the copy of rtl/register_file.sv is not changed as intended"
    echo "top unit reset-bad: 0 passed, 1 failed"
    exit 1
  fi
  sed "s#^rtl/#$bad/rtl/#" tb/top_unit/top_unit.f > "$bad/top_unit.f"
  if ! grep -q -x -F "$bad/rtl/register_file.sv" "$bad/top_unit.f"; then
    echo "FAIL reset-bad: the file list does not take the changed register file"
    echo "top unit reset-bad: 0 passed, 1 failed"
    exit 1
  fi

  if ! build "$bad/top_unit.f" "$bad"; then
    echo "top unit reset-bad: 0 passed, 1 failed"
    exit 1
  fi

  # run the tables case, which must fail on the set 3 layer 1 word
  log=$bad/tables.log
  echo "run tables on the changed RTL"
  if "$bad/top_tb/top_tb" +tables +verilator+rand+reset+2 +verilator+seed+1 +verilator+error+limit+100 \
      > "$log" 2>&1; then
    echo "FAIL reset-bad: the tables case passed on the changed RTL (see $log)"
    failed=1
  elif grep -q "watchdog" "$log" || ! grep -q "set 3 LAYER 1 after a compute reset: read" "$log"; then
    echo "FAIL reset-bad: the tables case stopped without reporting set 3 layer 1 (see $log)"
    failed=1
  else
    echo "PASS reset-bad: the tables case fails on the changed RTL," \
      "$(grep -c "after a compute reset: read" "$log") table reads flagged, the first:"
    grep -m 3 "after a compute reset: read" "$log" | sed 's/^.*fail: /     /'
    passed=1
  fi
  echo "top unit reset-bad: $passed passed, $failed failed"
  exit "$failed"
fi

if ! build tb/top_unit/top_unit.f "$out"; then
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

# main sequence, rate sweep and table reset, each from several random start states
for seed in 1 2 3; do
  run "main_seed$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
  run "rates_seed$seed" +rates +verilator+rand+reset+2 +verilator+seed+"$seed"
  run "tables_seed$seed" +tables +verilator+rand+reset+2 +verilator+seed+"$seed"
done

# Compute resets just before releases, and posted words and sets in steady
# streams. These report every error rather than stop at the first, so that
# each reset, rate and phase shows in the log.
for seed in 1 2 3; do
  run "output_reset_seed$seed" +output_reset +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +verilator+error+limit+100
  run "posted_weight_seed$seed" +posted_weight +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +verilator+error+limit+100
  run "posted_phases_seed$seed" +posted_phases +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +verilator+error+limit+100
  run "posted_set_seed$seed" +posted_set +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +verilator+error+limit+100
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
