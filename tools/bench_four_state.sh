#!/bin/bash
# One run of the top-level testbench in Poppy, four-state, starting from X.
# Usage: tools/bench_four_state.sh ["+test=NAME ..."]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/bench_files.sh"

entry=${1:-+test=resets}
out=$root/build/bench_four_state
mkdir -p "$out"
cd "$root"
poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --top yildun_tb --seed 1 --threads 1 \
  "${bench_kit_files[@]}" "${bench_rtl_files[@]}" "${bench_tb_files[@]}" \
  $entry +period_ns=8.447 > "$out/run.log" 2>&1 || true
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -n 1 || true)
echo "$entry: ${verdict:-no verdict}"
[ "$verdict" = "BENCH PASS" ]
