#!/usr/bin/env bash
# Murphi models of the path-select protocol; every negative run must fail
# with its own error, and a time-out or crash fails the script.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=300
threads=2

for tool in rumur gcc timeout python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (apt-get install rumur gcc python3)" >&2
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"
failures=0

# run NAME MODEL DEADLOCK THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or a fragment of the error that the run must report
run() {
    local name=$1 model=$2 deadlock=$3 run_threads=$4 expect=$5
    shift 5
    local source=$out/$name.m
    cp "$root/model/$model" "$source"

    local setting constant value
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "$name: FAIL (no constant $constant in $model)"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done

    if ! rumur --quiet --threads "$run_threads" --pack-state off \
            --deadlock-detection "$deadlock" --counterexample-trace full \
            --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        echo "$name: FAIL (rumur, see $out/$name.rumur.log)"
        failures=$((failures + 1))
        return
    fi
    if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            > "$out/$name.gcc.log" 2>&1; then
        echo "$name: FAIL (gcc, see $out/$name.gcc.log)"
        failures=$((failures + 1))
        return
    fi

    local status=0 start=$SECONDS
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$out/$name.log" | tail -n 1)

    local verdict
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (time-out after $limit s)"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            verdict=pass
        else
            verdict="FAIL (exit $status, see $out/$name.log)"
        fi
    elif [ "$status" -eq 1 ] && grep -qF "$expect" "$out/$name.log"; then
        verdict="fails as expected ($expect)"
    else
        verdict="FAIL (expected \"$expect\", exit $status, see $out/$name.log)"
    fi

    echo "$name: $verdict, ${states:-no} states, $seconds s"
    case $verdict in
        FAIL*) failures=$((failures + 1)) ;;
    esac
}

# message model, both revisions
run messages_base rqpg_messages.m stuck $threads pass REVISION=0
run messages_final rqpg_messages.m stuck $threads pass REVISION=1

# final revision with each rule of recycling broken
run messages_mark_kept rqpg_messages.m stuck 1 \
    'invariant "every recycling path is draining" failed' FAULT=3
run messages_early_drain rqpg_messages.m stuck 1 \
    "sequence or sent written under a segment in selection" FAULT=4
run messages_old_offset rqpg_messages.m stuck 1 \
    "recycled offset equals the old one" FAULT=5
run messages_flag_merge rqpg_messages.m stuck 1 \
    "congestion flag lost" FAULT=6
run messages_byte_units rqpg_messages.m stuck 1 \
    'invariant "every recycling path is draining" failed' FAULT=7

# pipeline model, then without three-cycle forwarding and with early resume
run pipeline rqpg_pipeline.m off $threads pass
run pipeline_no_forward_three rqpg_pipeline.m off 1 \
    "psn misses an earlier segment of the slot" FORWARD_THREE=false
run pipeline_resume_early rqpg_pipeline.m off 1 \
    "psn misses an earlier segment of the slot" RESUME_EARLY=true

# final revision's pipeline, then with each rule of recycling broken
run pipeline_final rqpg_pipeline_final.m off $threads pass
run pipeline_final_three_words rqpg_pipeline_final.m off $threads pass \
    FEEDBACK_WORDS=3 SEGMENTS=2 FEEDBACK_DEPTH=3
run pipeline_no_mark_bypass rqpg_pipeline_final.m off 1 \
    "segment takes a path marked before its cycle 0" MARK_BYPASS=false
run pipeline_recycle_early rqpg_pipeline_final.m off 1 \
    "recycle under a segment in selection" RECYCLE_DELAY=2
run pipeline_immediate_in_selection rqpg_pipeline_final.m off 1 \
    "recycle under a segment in selection" IMMEDIATE_WAITS=false
run pipeline_no_write_back_cancel rqpg_pipeline_final.m off 1 \
    "sequence wrong after a write" WRITE_BACK_CANCELS=false
run pipeline_no_failed_test_cancel rqpg_pipeline_final.m off 1 \
    "recycle before every packet on the path is acknowledged" \
    FAILED_TEST_CANCELS=false SEGMENTS=2
run pipeline_second_pending rqpg_pipeline_final.m off 1 \
    "two recycles pending for one path" PENDING_ABSORBS_PASS=false
run pipeline_two_recycles rqpg_pipeline_final.m off 1 \
    "two writers on the context B write port" DUE_RECYCLE_FIRST=false
run pipeline_reset_at_recycle rqpg_pipeline_final.m off 1 \
    "two writers on one bank write port" RESET_IN_FEEDBACK_WRITE=false
run pipeline_flag_after_recycle rqpg_pipeline_final.m off 1 \
    "a drained marked path has no recycle pending" FLAG_BEFORE_RECYCLE=false
run pipeline_access_while_pending rqpg_pipeline_final.m off 1 \
    "two clears of the mark table in one cycle" ACCESS_WAITS_PENDING=false
run pipeline_access_beside_test rqpg_pipeline_final.m off 1 \
    "two clears of the mark table in one cycle" HEAD_HELD_FOR_ACCESS=false
run pipeline_access_waits_queue rqpg_pipeline_final.m off 1 \
    "table access waits more than three cycles" \
    ACCESS_IGNORES_QUEUE=false HEAD_HELD_FOR_ACCESS=false
run pipeline_access_no_due_hold rqpg_pipeline_final.m off 1 \
    "table access waits more than three cycles" HEAD_HELD_WHEN_DUE=false
run pipeline_issue_gap rqpg_pipeline_final.m off 1 \
    "issue suppressed by recycling" ISSUE_IGNORES_RECYCLING=false

# feedback queue of the final revision with table accesses, then with the
# head held in every ready cycle and its operands dropped at the access
queue() {
    local name=$1 expect=$2
    shift 2
    local status=0 start=$SECONDS
    timeout "$limit" python3 "$root/model/feedback_queue.py" "$@" > "$out/$name.log" 2>&1 || status=$?
    local verdict
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (time-out after $limit s)"
    elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && tail -n 1 "$out/$name.log" | grep -qx PASS; then
        verdict=pass
    elif [ "$expect" = fail ] && [ "$status" -eq 1 ] && grep -q "^FAIL: " "$out/$name.log"; then
        verdict="fails as expected"
    else
        verdict="FAIL (exit $status, see $out/$name.log)"
    fi
    echo "$name: $verdict, $(grep -h 'delay\|occupancy' "$out/$name.log" | tr '\n' ' ')$((SECONDS - start)) s"
    case $verdict in
        FAIL*) failures=$((failures + 1)) ;;
    esac
}

queue feedback_queue pass
queue feedback_queue_first_flag pass --miss
queue feedback_queue_held_access fail --hold-while-ready --drop-at-access

if [ "$failures" -ne 0 ]; then
    echo "run_models: $failures run(s) failed"
    exit 1
fi
echo "run_models: all runs as expected"
