#!/usr/bin/env bash
# REVISION register bench (tests/tb_revision.sv) in Verilator
#   scripts/run_revision_bench.sh           build at METAL_REVISION 0, run, then the bad case
#   scripts/run_revision_bench.sh --trial   build at METAL_REVISION 1 (BENCH_METAL_REVISION=1), run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
trial=0
if [ "${1:-}" = --trial ]; then
  trial=1
fi

cd "$root" || exit 1
if [ $trial = 1 ]; then
  build=build/bench/revision_trial
  defines=(-DBENCH_METAL_REVISION=1)
else
  build=build/bench/revision
  defines=()
fi
obj="$build/obj"
logs="$build/logs"
mkdir -p "$logs"

# the RTL in compile order, the simulation models, the two bench models and the bench
sources=()
while read -r line; do
  case "$line" in
    ''|//*) ;;
    *) sources+=("$line") ;;
  esac
done < rtl/files.f
sources+=(rtl/macros/*.sv tests/tb_mem_ctrl.sv tests/tb_ahb_master.sv tests/tb_revision.sv)

echo "run_revision_bench: building tb_revision ${defines[*]:-at the default METAL_REVISION} in $obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "${defines[@]}" \
    --top-module tb_revision -Mdir "$obj" -j "${BENCH_JOBS:-4}" "${sources[@]}" > "$logs/build.log" 2>&1; then
  grep -E "%Error" "$logs/build.log" | head -20
  echo "run_revision_bench: build failed, see $logs/build.log"
  exit 1
fi
echo "run_revision_bench: built in $(( $(date +%s) - start )) s"

# run with extra plusargs and +period_ns=0.833 last; sets status, last (the last line that is not
# Verilator's own "- " line) and seconds
run_one() {
  local log=$1
  shift
  local run_start
  run_start=$(date +%s.%N)
  timeout 120 "$obj/Vtb_revision" "$@" +period_ns=0.833 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
}

# the run must end with BENCH PASS, with no failure report, error or failed assertion in its log
run_one "$logs/pass.log"
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
    grep -q -E "BENCH FAIL|%Error|Assertion failed" "$logs/pass.log"; then
  grep -m 5 -E "BENCH FAIL|%Error|Assertion failed" "$logs/pass.log" | sed 's/^/    /'
  printf 'run_revision_bench: run FAIL %.2f s, last line "%s", see %s\n' "$seconds" "$last" "$logs/pass.log"
  exit 1
fi
printf 'run_revision_bench: run PASS %.2f s (%s)\n' "$seconds" "$(grep '^tb_revision: .* checks' "$logs/pass.log")"

# bad case: the same build expecting metal revision 1 must fail on the REVISION check
if [ $trial = 0 ]; then
  run_one "$logs/case_expect_revision.log" +expect_revision=1
  first=$(grep -m 1 "BENCH FAIL" "$logs/case_expect_revision.log")
  if [ "$last" != "BENCH PASS" ] && [ "${first#BENCH FAIL REVISION}" != "$first" ]; then
    printf 'run_revision_bench: case +expect_revision=1 failed as expected in %.2f s: %s\n' "$seconds" "$first"
  else
    echo "run_revision_bench: case +expect_revision=1 did not fail with 'BENCH FAIL REVISION' (exit $status," \
      "last line \"$last\"), see $logs/case_expect_revision.log"
    exit 1
  fi
fi
