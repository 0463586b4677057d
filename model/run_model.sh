#!/bin/sh
# Model check run

set -u

if [ $# -lt 3 ]; then
    echo "usage: run_model.sh MODEL NAME pass|PATTERN [CONSTANT=VALUE ...]" >&2
    echo "PATTERN (grep -E) must appear in the counterexample of a run that must fail" >&2
    exit 2
fi

model=$1
name=$2
expect=$3
shift 3

build=${BUILD:?BUILD must name the build folder}
threads=${THREADS:-8}
limit=${TIME_LIMIT:-300}
deadlock=${DEADLOCK:-off}
cc=${CC:-cc}

for tool in rumur "$cc" timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "$name: FAIL, $tool is not installed"
        exit 1
    fi
done

mkdir -p "$build"
source="$build/$name.m"
log="$build/$name.log"

# Set the constants for this run
cp "$model" "$source" || exit 1
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
        echo "$name: FAIL, $model has no constant $constant"
        exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

# Generate and compile the verifier
echo "$name: generating verifier ($*)"
if ! rumur --deadlock-detection "$deadlock" --threads "$threads" --counterexample-trace full \
        --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    echo "$name: FAIL, rumur rejected the model"
    exit 1
fi
if ! "$cc" -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL, the verifier did not compile"
    exit 1
fi

# Run it under the time limit
echo "$name: checking, at most $limit s on $threads threads"
start=$(date +%s)
timeout "$limit" "$build/$name" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tr -s ' \t' ' ')

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, ran past $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
        echo "$name: PASS in $seconds s,$summary"
        exit 0
    fi
    grep -A 3 "error trace for\|violated" "$log" | head -8
    echo "$name: FAIL, see $log"
    exit 1
fi

if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -Eq -- "$expect" "$log"; then
    echo "$name: counterexample found as expected in $seconds s,$summary"
    exit 0
fi
echo "$name: FAIL, expected a counterexample reporting '$expect', see $log"
exit 1
