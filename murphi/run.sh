#!/bin/bash
# Slot protocol model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/murphi
threads=4
limit=300
failures=0

mkdir -p "$build"

# check the tools
for tool in rumur gcc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "model: $tool not found (install the Debian package rumur)" >&2
        exit 1
    fi
done

# Build and run one verifier. The run passes when the verifier exits as
# expected: cleanly for the design, or on the named assertion for a variant.
check() {
    local name=$1 source=$2 jobs=$3 expect=$4
    local log=$build/$name.log
    echo "model: $name: generating with $jobs thread(s)"
    if ! rumur --quiet --threads "$jobs" --colour off --pack-state off \
            --output "$build/$name.c" "$source"; then
        echo "model: $name: FAIL (rumur)"
        failures=$((failures + 1))
        return
    fi
    if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "model: $name: FAIL (compile)"
        failures=$((failures + 1))
        return
    fi
    echo "model: $name: checking (limit ${limit}s)"
    timeout "$limit" "$build/$name" > "$log" 2>&1
    local status=$?
    local summary
    summary=$(grep -E "^[[:space:]]*[0-9]+ states, " "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 124 ]; then
        echo "model: $name: FAIL (time-out after ${limit}s, see $log)"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "model: $name: pass, $summary"
        else
            echo "model: $name: FAIL (exit $status, see $log)"
            grep -m 1 -E "Assertion failed|error" "$log"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -q "Assertion failed: .*$expect" "$log"; then
            echo "model: $name: fails as expected ($expect) after $(grep -c '^Rule' "$log") steps, $summary"
        else
            echo "model: $name: FAIL (variant not caught, exit $status, see $log)"
            grep -m 1 "Assertion failed" "$log"
            failures=$((failures + 1))
        fi
    fi
}

# Check a copy of a model with one constant set false. Variants run on one
# thread where that is fast enough, so that the trace is the shortest.
variant() {
    local model=$1 constant=$2 name=$3 jobs=$4 expect=$5
    sed "s/^  $constant: true;/  $constant: false;/" "$root/murphi/$model.m" > "$build/$name.m"
    if cmp -s "$root/murphi/$model.m" "$build/$name.m"; then
        echo "model: $name: FAIL (constant $constant not found)"
        failures=$((failures + 1))
        return
    fi
    check "$name" "$build/$name.m" "$jobs" "$expect"
}

# the design, with the release counting a return at its bank write and at
# its claim
check leq_messages "$root/murphi/leq_messages.m" "$threads" pass
check leq_pipeline "$root/murphi/leq_pipeline.m" "$threads" pass
variant leq_pipeline FILLED_BY_WRITE leq_pipeline_filled_by_claim "$threads" pass

# variants that the checks must catch
variant leq_messages KEEP_OWED leq_messages_no_keep_owed 1 "expected return dropped as unexpected"
variant leq_messages KEEP_WAIT leq_messages_no_keep_wait 1 "return not expected by the slot state"
variant leq_pipeline KEEP_OWED leq_pipeline_no_keep_owed 1 "expected return dropped as unexpected"
variant leq_pipeline SAME_CYCLE_CANCEL leq_pipeline_no_same_cycle_cancel 1 "return dropped as late while its key waits"
variant leq_pipeline ALLOCATION_CLEARS_FILLED leq_pipeline_no_allocation_clear "$threads" "hit carries another key's return"
variant leq_pipeline POINTER_CURRENT leq_pipeline_no_current_pointer 1 "expected return dropped as unexpected"

if [ "$failures" -ne 0 ]; then
    echo "model: $failures check(s) failed"
    exit 1
fi
echo "model: all checks passed"
