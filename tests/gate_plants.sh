#!/bin/bash
# Each clock gate in turn stays closed in one cycle in which its enable rises, and the sign-off bench's runs must
# catch it: a gate passes when one run fails. An early rise can open the gate for a write that changes nothing (a
# write of the reset value) or for a symbol that no training window holds, so rises from the first to the
# 30000th, spread over the workload, are tried in turn. Arguments name the gates to plant, by the end of their path; with none, every gate is planted. Writes
# build/gate_plants/plants.txt, a line a gate.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/bench_files.sh"
out=$root/build/gate_plants
rm -rf "$out"
mkdir -p "$out"

# the sources with the planting gate in place of the wrapper
rtl=("${bench_rtl_files[@]/$root\/rtl\/clock_gate.sv/$root/tests/cases/clock_gate_drop.sv}")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  --timescale 1ns/1ps --x-initial unique --x-assign unique +define+FUNCTIONAL \
  -I"$root/tb" --top-module yildun_tb -Mdir "$out/obj" -o sim \
  "${bench_kit_files[@]}" "${rtl[@]}" "${bench_tb_files[@]}" > "$out/build.log" 2>&1

cd "$root"
"$out/obj/sim" +test=workload +period_ns=8.447 +list_gates +plant=none > "$out/list.log" 2>&1 || true
grep '^BENCH PASS' "$out/list.log" > /dev/null || { echo "the unplanted workload run did not pass"; exit 1; }
mapfile -t gates < <(sed -n 's/^GATE \(.*\)$/\1/p' "$out/list.log" | sort -u)
[ "${#gates[@]}" -gt 0 ] || { echo "no clock gate listed"; exit 1; }
if [ "$#" -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    for gate in "${gates[@]}"; do
      [[ "$gate" == *"$name" ]] && chosen+=("$gate")
    done
  done
  [ "${#chosen[@]}" -eq "$#" ] || { echo "not every named gate was found"; exit 1; }
  gates=("${chosen[@]}")
fi

plant() {
  local gate=$1 rise index entry log
  for rise in 1 2 3 20 40 1000 10000 20000 30000; do
    index=0
    for entry in "${bench_runs[@]}"; do
      log=$out/${gate//[^A-Za-z0-9_]/_}.$rise.$index.log
      timeout 300 "$out/obj/sim" $entry +period_ns=8.447 +plant=$gate +plant_rise=$rise > "$log" 2>&1 || true
      index=$((index + 1))
      grep -q '^PLANT .*cycle dropped' "$log" || continue
      if ! grep -q '^BENCH PASS' "$log"; then
        echo "$gate rise $rise caught by $entry: $(grep -v '^PLANT' "$log" | grep -m1 -i 'error\|fail\|mismatch' | cut -c1-160)"
        return
      fi
    done
  done
  echo "$gate NOT CAUGHT"
}
export -f plant
export out
export bench_runs_text
bench_runs_text=$(printf '%s\n' "${bench_runs[@]}")
printf '%s\n' "${gates[@]}" | xargs -P 4 -I{} bash -c 'mapfile -t bench_runs <<< "$bench_runs_text"; plant "$1"' _ {} \
  | sort > "$out/plants.txt"
cat "$out/plants.txt"
echo "$(grep -c ' caught by ' "$out/plants.txt") of ${#gates[@]} gates caught"
! grep -q 'NOT CAUGHT' "$out/plants.txt"
