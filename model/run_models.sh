#!/bin/sh
# Murphi model runs

set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
time_limit=300
run_faults=0
status=0

for argument in "$@"; do
    case $argument in
        --faults) run_faults=1 ;;
        *) echo "usage: $0 [--faults]" >&2; exit 2 ;;
    esac
done

for tool in rumur gcc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FAIL: $tool is not installed" >&2
        exit 1
    fi
done
mkdir -p "$build_dir"

# Build one verifier from a model, with one switch set to 1 if asked
build() {
    model=$1
    name=$2
    switch=$3
    source=$build_dir/$name.m
    if [ -n "$switch" ]; then
        grep -q "^  $switch: 0;" "$model_dir/$model.m" || { echo "FAIL: no switch $switch in $model.m"; return 1; }
        sed "s/^  $switch: 0;/  $switch: 1;/" "$model_dir/$model.m" > "$source"
    else
        cp "$model_dir/$model.m" "$source"
    fi
    rumur --quiet --threads "$threads" --deadlock-detection off --colour off \
        --output "$build_dir/$name.c" "$source"
    gcc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread
}

# Run a verifier and print its state count and time
verify() {
    name=$1
    log=$build_dir/$name.log
    start=$(date +%s)
    result=0
    timeout $time_limit "$build_dir/$name" > "$log" 2>&1 || result=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)
    if [ $result -eq 124 ]; then
        echo "  $name: time-out after $time_limit s"
        return 124
    fi
    echo "  $name: exit $result, ${states:-no state count}, $seconds s"
    return $result
}

# Check a model that must pass
check_pass() {
    model=$1
    echo "model $model"
    if ! build "$model" "$model" ""; then
        echo "FAIL: $model did not build"
        status=1
        return
    fi
    if verify "$model" && grep -q "No error found" "$build_dir/$model.log"; then
        echo "PASS: $model"
    else
        echo "FAIL: $model, see $build_dir/$model.log"
        status=1
    fi
}

# Check that a broken rule gives the expected counterexample
check_fault() {
    model=$1
    switch=$2
    expected=$3
    name=${model}_$(echo "$switch" | tr 'A-Z' 'a-z')
    echo "model $model with $switch"
    if ! build "$model" "$name" "$switch"; then
        echo "FAIL: $name did not build"
        status=1
        return
    fi
    result=0
    verify "$name" || result=$?
    if [ $result -eq 1 ] && grep -q "$expected" "$build_dir/$name.log"; then
        echo "PASS: $switch gives \"$expected\""
    else
        echo "FAIL: $switch should give \"$expected\", see $build_dir/$name.log"
        status=1
    fi
}

check_pass read_tracking_messages
check_pass grant_pipeline

if [ $run_faults -eq 1 ]; then
    check_fault read_tracking_messages FAULT_FREE_LIST "slot taken from an empty free list"
    check_fault read_tracking_messages FAULT_ZERO_QUOTA "read of zero beats issued"
    check_fault read_tracking_messages FAULT_STALE_QUOTA "stale beat stored"
    check_fault read_tracking_messages FAULT_RESERVATION "every command completes and drains\" violated"
    check_fault grant_pipeline FAULT_NEED "quota exceeded"
    check_fault grant_pipeline FAULT_COUNTER_UPDATE "pool and slots held add up to every slot"
    check_fault grant_pipeline FAULT_PENDING_UPDATE "every appended command is on its pending list"
    check_fault grant_pipeline FAULT_FETCH_MERGE "append lost behind the next read"
    check_fault grant_pipeline FAULT_STALE_SELECT "second grant before the context was written back"
fi

if [ $status -eq 0 ]; then
    echo "models: PASS"
else
    echo "models: FAIL"
fi
exit $status
