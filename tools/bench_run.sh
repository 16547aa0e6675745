#!/bin/bash
# One testbench run in Poppy, as tools/bench.py runs it

# Usage: bench_run.sh TOP [--lib FILE]... [--dump-arrays] SOURCE... [+PLUSARG]...
# The run takes the options of make bench: four-state from unknown registers,
# seed BENCH_SEED (1, as make bench) and 1 ns / 1 ps where a source sets no
# timescale, on THREADS threads. --dump-arrays puts unpacked arrays, such as
# the memories' words, into a value change dump that the sources start.
set -euo pipefail
top=$1
shift
words=()
while [[ $# -gt 0 ]]; do
  if [[ "$1" == "--lib" ]]; then
    words+=(-v "$2")
    shift 2
  elif [[ "$1" == "--dump-arrays" ]]; then
    words+=(+vcd_arrays)
    shift
  else
    words+=("$1")
    shift
  fi
done
exec poppy sim --threads "${THREADS:-1}" --build-threads "${THREADS:-1}" --timescale 1ns/1ps "${words[@]}" --top "$top" --seed "${BENCH_SEED:-1}"
