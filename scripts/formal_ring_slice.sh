#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

[[ $# -eq 0 || ($# -eq 1 && $1 == --cases) ]] || { echo "usage: $0 [--cases]" >&2; exit 2; }
cases=$#

run_timeout=${FORMAL_TIMEOUT:-300}

fail() {
    echo "FORMAL ERROR: $*"
    exit 2
}

# TOOLS AND FILES
for tool in sby yosys yosys-smtbmc yices-smt2 timeout patch; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
sources=(rtl/pe_ring_slice.sv rtl/sync_2ff.sv tests/formal/ring_slice.sby
         tests/formal/ring_slice_formal.sv tests/formal/snapshot_check.sv)
for file in "${sources[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done

# RUN DIRECTORY
# Each run gets its own copy of the RTL and the formal files, so a case patches only its copy.
prepare() {
    local dir=$1
    rm -rf "$dir"
    mkdir -p "$dir/rtl" "$dir/tests/formal"
    cp rtl/pe_ring_slice.sv rtl/sync_2ff.sv "$dir/rtl/" || fail "copy of the RTL into $dir failed"
    cp tests/formal/* "$dir/tests/formal/" || fail "copy of the formal files into $dir failed"
}

# One sby task, killed at the time limit. Prints the status word, or nothing if sby left none.
run_task() {
    local dir=$1 task=$2
    echo "+ (cd $dir && timeout $run_timeout sby -f -d $task tests/formal/ring_slice.sby $task)" >&2
    (cd "$dir" && timeout "$run_timeout" sby -f -d "$task" tests/formal/ring_slice.sby "$task" > "$task.log" 2>&1)
    local code=$?
    local status_file=$dir/$task/status
    if [[ $code -eq 124 ]]; then
        echo "TIMEOUT"
    elif [[ -f $status_file ]]; then
        cut -d' ' -f1 "$status_file"
    fi
}

task_log() {
    echo "$1/$2/logfile.txt"
}

seconds() {
    cut -d' ' -f3 "$1/$2/status" 2>/dev/null
}

# RTL
if [[ $cases -eq 0 ]]; then
    dir=build/formal/rtl
    prepare "$dir"
    failed=0

    status=$(run_task "$dir" prove)
    log=$(task_log "$dir" prove)
    if [[ $status == PASS ]] && grep -q "successful proof by k-induction" "$log"; then
        echo "FORMAL PASS prove: proof by k-induction, $(seconds "$dir" prove) s"
    else
        echo "FORMAL FAIL prove: status ${status:-none}, see $log"
        grep "failed assertion\|Assert failed" "$log" | head -5
        failed=1
    fi

    status=$(run_task "$dir" cover)
    log=$(task_log "$dir" cover)
    reached=$(grep -c "reached cover statement" "$log" 2>/dev/null)
    if [[ $status == PASS && $reached -eq 2 ]]; then
        echo "FORMAL PASS cover: $reached of 2 cover statements reached, $(seconds "$dir" cover) s"
        grep -o "reached cover statement.*" "$log" | sed 's/^/  /'
    else
        echo "FORMAL FAIL cover: status ${status:-none}, ${reached:-0} of 2 reached, see $log"
        failed=1
    fi

    exit $failed
fi

# BAD CASES
# Each patch names the assertions by which it may fail on a line "fails:". A case passes only
# with a counterexample on one of them.
patches=(tests/cases/formal_*.patch)
[[ -f ${patches[0]} ]] || fail "no tests/cases/formal_*.patch found"
caught=0
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    dir=build/formal/$name
    prepare "$dir"
    expected=$(sed -n 's/^fails: //p' "$patch_file")
    [[ -n $expected ]] || fail "$patch_file names no expected assertion"
    echo "+ patch -p1 -d $dir -i $PWD/$patch_file" >&2
    patch -s -p1 -d "$dir" -i "$PWD/$patch_file" || fail "$patch_file did not apply"

    status=$(run_task "$dir" bmc)
    log=$(task_log "$dir" bmc)
    failure=$(grep -o "failed assertion .*" "$log" 2>/dev/null | head -1)
    assertion=$(sed -n 's/^failed assertion [^ ]*check\.\([a-z_]*\) .*/\1/p' <<< "$failure")
    depth=$(sed -n 's/.* step \([0-9]*\)$/\1/p' <<< "$failure")
    if [[ $status == FAIL && -n $assertion && " $expected " == *" $assertion "* ]]; then
        echo "FORMAL CAUGHT $name: $assertion fails at step $depth, $(seconds "$dir" bmc) s"
        caught=$((caught + 1))
    else
        echo "FORMAL MISSED $name: status ${status:-none}, assertion ${assertion:-none}" \
             "(expected $expected), see $log"
    fi
done

echo "$caught of ${#patches[@]} bad cases caught"
[[ $caught -eq ${#patches[@]} ]]
