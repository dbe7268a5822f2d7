#!/usr/bin/env bash
# Bench simulation with Poppy
set -uo pipefail

file_list=$1
top=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

# Run four-state from X without cell timing, on at most two threads
# Poppy compiles and runs in one call, and exits 1 on $error or a failed assertion.
poppy sim -f "$file_list" --top "$top" -nospecify --timescale 1ns/1ps --seed 1 \
  --threads 2 --build-threads 2 --stop-after-errors 20 "$@" 2>&1 | tee "$log"
exit "${PIPESTATUS[0]}"
