#!/usr/bin/env bash
# Full sign-off of both levels from built layouts, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-log

status=0
results=()

run() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@" > "build/signoff-log/$name.log" 2>&1
    local code=$?
    tail -n 5 "build/signoff-log/$name.log"
    results+=("$(printf '%-20s %s in %d s' "$name" "$([[ $code -eq 0 ]] && echo passed || echo FAILED)" $((SECONDS - start)))")
    [[ $code -eq 0 ]] || status=1
}

# A verdict line must be present; OPEN passes here, since every miss stands in signoff/pending.
verdict() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    grep -E '^SIGNOFF (PASS|OPEN)' "$log"
}

# SIGN-OFF COMMAND
# The top's check 'levels' reads the PE's run, so the PE goes first. RECORD=1 renews
# runs/signoff.csv; RELEASE=1 runs the release bars, under which nothing may be open.
flags=(${RECORD:+--record} ${RELEASE:+--release})
run signoff-pe verdict build/signoff-log/signoff-pe.out signoff/pe.toml "${flags[@]}"
run signoff-cluster verdict build/signoff-log/signoff-cluster.out signoff/cluster.toml "${flags[@]}"

# OWN CHECKS
for target in flat-timing hop-timing view-check scan-shift-sim scan-capture-sim mbist-netlist-sim \
    mbist-fault-sim layout-targets abutment spare-map ir-sum four-state; do
    run "$target" make --no-print-directory "$target"
done

echo
printf '%s\n' "${results[@]}"
exit $status
