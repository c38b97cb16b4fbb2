#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${THREADS:-8}

passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2 seconds=$3
    if [[ $status -eq 0 ]]; then
        passed=$((passed + 1))
        echo "=== $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $seconds s"
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@"
    record "$name" $? $((SECONDS - start))
}

# A verdict line must be present; SIGNOFF FAIL or ERROR, or no verdict at all, fails the step.
signoff_step() {
    local log=build/ci/$1.log
    shift
    signoff run "$@" > "$log" 2>&1
    tail -n 40 "$log"
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    echo "verdict: ${verdict:-none}"
    [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# FUNCTION, BESIDE THE FLOW
(
    start=$SECONDS
    signoff_step pe-function signoff/pe.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-pe-function
    echo $? $((SECONDS - start)) > build/ci/pe-function.status
    start=$SECONDS
    signoff_step cluster-function signoff/cluster.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-cluster-function
    echo $? $((SECONDS - start)) > build/ci/cluster-function.status
) > build/ci/function.out 2>&1 &
function_job=$!

# FLOW
step pe-place make pe-place THREADS="$threads"
step pe-early signoff_step pe-early signoff/pe.toml --early build/pe/place.odb
step cluster-place make cluster-place THREADS="$threads"
step cluster-early signoff_step cluster-early signoff/cluster.toml --early build/cluster/synth.v
step floorplan-check make check-floorplan
step floorplan-check-cases make check-floorplan-cases
step four-state make four-state
step four-state-cases make four-state-cases
step layout-targets-cases make layout-targets-cases PE_DB=build/pe/place.odb CLUSTER_DB=build/cluster/place.odb
step abutment-cases make abutment-cases CLUSTER_DB=build/cluster/place.odb
step spare-map make spare-map PE_DB=build/pe/place.odb CLUSTER_DB=build/cluster/place.odb HANDOFF=build/ci/handoff
step spare-map-cases make spare-map-cases PE_DB=build/pe/place.odb CLUSTER_DB=build/cluster/place.odb
step ir-sum-cases make ir-sum-cases
step formal make formal
step formal-cases make formal-cases

wait $function_job
cat build/ci/function.out
for name in pe-function cluster-function; do
    if [[ -f build/ci/$name.status ]]; then
        read -r status seconds < build/ci/$name.status
    else
        status=1
        seconds=0
    fi
    record "$name" "$status" "$seconds"
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
