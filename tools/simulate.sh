#!/bin/bash
# Simulator hook of the own checks

# Usage: simulate.sh TOP [--lib FILE]... SOURCE... [+PLUSARG]...
# Files after --lib hold cell or macro models that are never tops. The run is
# four-state from unknown registers, on THREADS threads, in 1 ns / 1 ps where
# a source sets no timescale.
set -euo pipefail
top=$1
shift
words=()
while [[ $# -gt 0 ]]; do
  if [[ "$1" == "--lib" ]]; then
    words+=(-v "$2")
    shift 2
  else
    words+=("$1")
    shift
  fi
done
exec poppy sim --threads "${THREADS:-2}" --timescale 1ns/1ps "${words[@]}" --top "$top"
