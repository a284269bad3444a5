#!/bin/bash
# Protocol model runs

set -u

protocol=$(cd "$(dirname "$0")" && pwd)
work=$protocol/../build/model
limit=300
threads=4
failures=0

# Check tools
for tool in rumur cc timeout; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
mkdir -p "$work" || exit 1

# Run one model; expect "pass" or a text of the error that must be found.
# A variant changes one constant line of the model with sed.
check() {
    local name=$1 model=$2 deadlock=$3 expect=$4 edit=${5:-}
    local source=$work/$name.m
    local output=$work/$name.out

    echo "== $name: expect ${expect}"

    # Write variant
    cp "$protocol/$model.m" "$source" || return 1
    if [ -n "$edit" ]; then
        sed -i "$edit" "$source"
        if cmp -s "$protocol/$model.m" "$source"; then
            echo "   FAIL: the edit '$edit' changed nothing"
            return 1
        fi
    fi

    # Generate and compile
    echo "   generating C"
    rumur --threads $threads --deadlock-detection $deadlock \
        --output "$work/$name.c" "$source" || { echo "   FAIL: rumur"; return 1; }
    echo "   compiling"
    cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || { echo "   FAIL: cc"; return 1; }

    # Check
    echo "   checking (limit ${limit} s)"
    timeout $limit "$work/$name" >"$output" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
        echo "   FAIL: time-out after ${limit} s"
        return 1
    fi
    local states
    states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$output" | tr -s ' \t' ' ')
    if [ -z "$states" ]; then
        echo "   FAIL: no state count in $output (exit status $status)"
        return 1
    fi
    echo "   $states"

    # Compare with expectation
    if [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$output"; then
            echo "   PASS"
            return 0
        fi
        grep -m 1 -A 2 'error trace for the error' "$output" | tail -1
        echo "   FAIL: error found, trace in $output"
        return 1
    fi
    if [ $status -ne 0 ] && grep -q 'error(s) found' "$output" && grep -q -- "$expect" "$output"; then
        echo "   PASS: found $expect"
        return 0
    fi
    echo "   FAIL: $expect not found, see $output"
    return 1
}

# Message model and its rule variants
check messages messages stuck pass || failures=$((failures + 1))
check messages_plain_hold messages stuck deadlock \
    's/^  DROP_EARLY_DESCRIPTOR: true;/  DROP_EARLY_DESCRIPTOR: false;/' || failures=$((failures + 1))
check messages_draws_ahead messages stuck deadlock \
    's/^  DRAWS_AHEAD: 1;/  DRAWS_AHEAD: 2;/' || failures=$((failures + 1))
check messages_groups_ahead messages stuck deadlock \
    's/^  GROUPS_AHEAD: 3;/  GROUPS_AHEAD: 4;/' || failures=$((failures + 1))
check messages_wave_id_freed messages stuck "previous wave's vertex outputs replaced" \
    's/^  HOLD_WAVE_ID: true;/  HOLD_WAVE_ID: false;/' || failures=$((failures + 1))
check messages_slot_shared messages stuck "lane bound to another draw's descriptor" \
    's/^  ONE_DRAW_PER_SLOT: true;/  ONE_DRAW_PER_SLOT: false;/' || failures=$((failures + 1))

# Retire pipeline model and its stall variants
check retire_pipeline retire_pipeline off pass || failures=$((failures + 1))
check retire_staged_words retire_pipeline off "word allocated before it was read out" \
    's/^  COUNT_STAGED_WORDS: true;/  COUNT_STAGED_WORDS: false;/' || failures=$((failures + 1))
check retire_second_buffer retire_pipeline off "no wave buffer for a wave opened inside a group" \
    's/^  SECOND_BUFFER_FREE: true;/  SECOND_BUFFER_FREE: false;/' || failures=$((failures + 1))
check retire_table_port retire_pipeline off "two wave table writes in one cycle" \
    's/^  HOLD_AFTER_DOUBLE_CLOSE: true;/  HOLD_AFTER_DOUBLE_CLOSE: false;/' || failures=$((failures + 1))

# Report
if [ $failures -ne 0 ]; then
    echo "MODEL FAIL: $failures run(s) failed"
    exit 1
fi
echo "MODEL PASS"
