#!/usr/bin/env bash
# Testbench runs in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/kasese_build/bench}
runs=(workload lookup_rate latency reset_clk reset_hclk regs set_conflict park credits quiet_core layers release)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

cd "$root" || exit 1
mkdir -p "$build/logs"

# gather the sources: RTL in compile order, the simulation models, the bench
sources=()
while read -r line; do
  case "$line" in
    ''|//*) ;;
    *) sources+=("$line") ;;
  esac
done < "${BENCH_FILES:-rtl/files.f}"
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing RTL file $file"
    exit 1
  fi
done
sources+=(rtl/macros/*.sv tests/tb_mem_ctrl.sv tests/tb_ahb_master.sv tests/tb_kasese_tsc.sv)

# build
echo "run_bench: building in $build/obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module tb_kasese_tsc -Mdir "$build/obj" -j 8 "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  grep -E "%Error" "$build/logs/build.log" | head -20
  echo "run_bench: build failed, see $build/logs/build.log"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# run
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/Vtb_kasese_tsc" "+test=$run" ${BENCH_ARGS:-} +period_ns=0.833 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf 'run_bench: %-13s %s %6.2f s  %s\n' "$run" "$verdict" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E "BENCH FAIL|%Error" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run_bench: %d runs, %d failed, %.1f s of runs\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
