#!/usr/bin/env bash
# Testbench runs in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
banks=${BENCH_BANKS:-8}
runs=(workload lookup_rate latency reset_clk reset_hclk regs set_conflict park credits quiet_core layers release)

# Bad cases: a run, its test-only plusarg, and the report that must stop it
cases=(
  "workload|+crowd_sets|BENCH FAIL set occupancy"
  "credits|+break_credit|BENCH FAIL credit invariant"
  "workload|+drop_core_enable|BENCH FAIL core data write"
  "layers|+stick_gate_reset|BENCH FAIL layers sweep race: clock gate"
)

# Variants: a run with runtime plusargs, which must pass like the run itself. All registers start at
# 1 before the resets, as in the netlist runs from an all-ones start.
variants=(
  "reset_hclk|+verilator+rand+reset+1"
)

check_cases=0
if [ "${1:-}" = --cases ]; then
  check_cases=1
  shift
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

cd "$root" || exit 1
case "$banks" in
  8) obj="$build/obj"; defines=() ;;
  4) obj="$build/obj_banks4"; defines=(-DBENCH_DIR_BANKS=4) ;;
  *) echo "run_bench: BENCH_BANKS must be 8 or 4"; exit 1 ;;
esac
logs="$build/logs$([ "$banks" = 8 ] || echo "_banks$banks")"
mkdir -p "$logs"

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

# build at the chosen bank count, with the checks that look inside the RTL
echo "run_bench: building at DIR_BANKS = $banks in $obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DINTERNAL_CHECKS "${defines[@]}" \
    --top-module tb_kasese_tsc -Mdir "$obj" -j "${BENCH_JOBS:-4}" "${sources[@]}" > "$logs/build.log" 2>&1; then
  grep -E "%Error" "$logs/build.log" | head -20
  echo "run_bench: build failed, see $logs/build.log"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# run one entry: name, extra plusargs, log; sets status and last
run_one() {
  # shellcheck disable=SC2086
  timeout 300 "$obj/Vtb_kasese_tsc" "+test=$1" $2 ${BENCH_ARGS:-} +period_ns=0.833 > "$3" 2>&1
  status=$?
  last=$(grep -v '^- ' "$3" | tail -n 1)
}

# runs and the variants of the chosen runs, each of which must pass
entries=()
for run in "${runs[@]}"; do
  entries+=("$run|")
done
for entry in "${variants[@]}"; do
  for run in "${runs[@]}"; do
    if [ "${entry%%|*}" = "$run" ]; then
      entries+=("$entry")
    fi
  done
done
failed=0
total_start=$(date +%s.%N)
for entry in "${entries[@]}"; do
  IFS='|' read -r run plusarg <<< "$entry"
  log="$logs/$run$(echo "$plusarg" | tr '+' '_').log"
  run_start=$(date +%s.%N)
  run_one "$run" "$plusarg" "$log"
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf 'run_bench: %-13s %s %6.2f s  %s\n' "$run${plusarg:+ $plusarg}" "$verdict" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E "BENCH FAIL|%Error" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run_bench: %d runs, %d failed, %.1f s of runs\n' "${#entries[@]}" "$failed" "$total"

# bad cases, each of which must fail with its own report first
if [ $check_cases = 1 ]; then
  missed=0
  for entry in "${cases[@]}"; do
    IFS='|' read -r run plusarg report <<< "$entry"
    log="$logs/case_${plusarg#+}.log"
    run_one "$run" "$plusarg" "$log"
    first=$(grep -m 1 "BENCH FAIL" "$log")
    if [ $status -ne 0 ] && [ "${first#"$report"}" != "$first" ]; then
      echo "run_bench: case $run $plusarg failed as expected: $first"
    else
      echo "run_bench: case $run $plusarg did not fail with '$report' (exit $status), see $log"
      missed=$((missed + 1))
    fi
  done
  failed=$((failed + missed))
fi
[ $failed -eq 0 ]
