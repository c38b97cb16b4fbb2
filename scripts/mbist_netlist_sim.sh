#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode=run
for option in "$@"; do
    case $option in
        --cases) mode=cases ;;
        --fault) mode=fault ;;
        --fault-cases) mode=fault_cases ;;
        *) echo "usage: $0 [--cases | --fault | --fault-cases]" >&2; exit 2 ;;
    esac
done

pe_netlist=${PE_NETLIST:-build/signoff/pe/layout/final.v}
cluster_netlist=${CLUSTER_NETLIST:-build/signoff/cluster/layout/final.v}
sim_timeout=${MBIST_TIMEOUT:-1800}
seed=${MBIST_SEED:-1}
start=$SECONDS

fail() {
    echo "MBIST-NETLIST ERROR: $*"
    exit 2
}

# TOOLS AND FILES
source scripts/netlist_sim_setup.sh
require_tools tee
bench=(tests/netlist/sequential_cells.v tests/netlist/fakeram_256x64.v tests/netlist/mbist_tb.v)
require_files "${bench[@]}" "$pe_netlist" "$cluster_netlist"

out=build/netlist_sim/mbist
[[ $mode != run ]] && out=build/netlist_sim/mbist_$mode
rm -rf "$out"
mkdir -p "$out"

# NETLIST COPIES
echo "+ $pe_netlist $cluster_netlist > $out (LVT and SLVT cells named as RVT, physical cells left out)"
copy_netlist "$pe_netlist" "$out/pe.v"
copy_netlist "$cluster_netlist" "$out/cluster.v"

# COMPILE
echo "+ iverilog -g2012 -s mbist_tb <4 kit models> ${bench[*]} $out/cluster.v $out/pe.v"
timeout 1800 iverilog -g2012 -o "$out/sim.vvp" -s mbist_tb "${models[@]}" "${bench[@]}" "$out/cluster.v" \
    "$out/pe.v" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log"
[[ $status -eq 0 ]] || fail "compile failed (status $status), see $out/compile.log"

# ONE RUN
# run_mbist NAME [PLUSARGS]: 0 on PASS, 1 on FAIL, 2 on error. The log is $out/NAME.log.
run_mbist() {
    local name=$1
    shift
    echo "+ vvp -n $out/sim.vvp $* (time-out $sim_timeout s)"
    timeout "$sim_timeout" vvp -n "$out/sim.vvp" "$@" > "$out/$name.log" 2>&1
    local status=$?
    cat "$out/$name.log"
    echo "elapsed $((SECONDS - start)) s, log in $out/$name.log"
    if [[ $status -eq 124 ]]; then
        echo "MBIST-NETLIST ERROR: simulation timed out after $sim_timeout s"
        return 2
    fi
    local verdict
    verdict=$(grep -E '^(PASS|FAIL):' "$out/$name.log" | tail -n 1)
    case $verdict in
        PASS:*)
            [[ $status -eq 0 ]] && return 0
            echo "MBIST-NETLIST ERROR: PASS printed but vvp ended with status $status" ;;
        FAIL:*)
            [[ $status -ne 0 ]] && return 1
            echo "MBIST-NETLIST ERROR: FAIL printed but vvp ended with status 0" ;;
        *)
            echo "MBIST-NETLIST ERROR: no verdict from the simulation (vvp status $status)" ;;
    esac
    return 2
}

# REPORT CHECK
# check_report LOG PE BANK: the fault sits in that macro, and the ring reports that bank as
# failing and the other 47 as passing. Prints every miss and returns 1 on any.
check_report() {
    local log=$1 pe=$2 bank=$3 misses=0
    if [[ $(grep -c "^fault: " "$log") -ne 1 ]] || ! grep -q "^fault: .*u_pe_$pe\.u_bank_$bank\.u_sram\.u_macro read bit" "$log"; then
        echo "MBIST-NETLIST CHECK: no single fault placed in PE $pe bank $bank in $log"
        misses=$((misses + 1))
    fi
    if ! grep -qx "PE $pe bank $bank: fail" "$log"; then
        echo "MBIST-NETLIST CHECK: the ring does not report PE $pe bank $bank as failing"
        misses=$((misses + 1))
    fi
    local failing
    failing=$(grep -E "^PE [0-5] bank [0-7]: (fail|unknown)$" "$log" | grep -vx "PE $pe bank $bank: fail" | paste -sd, -)
    if [[ -n $failing ]]; then
        echo "MBIST-NETLIST CHECK: the ring also reports $failing"
        misses=$((misses + 1))
    fi
    if [[ $(grep -c "^PE [0-5] bank [0-7]: pass$" "$log") -ne 47 ]]; then
        echo "MBIST-NETLIST CHECK: $(grep -c "^PE [0-5] bank [0-7]: pass$" "$log") passing banks, expected 47"
        misses=$((misses + 1))
    fi
    if ! grep -q "^MBIST_STATUS 1[01][01] " "$log"; then
        echo "MBIST-NETLIST CHECK: MBIST_STATUS does not show a failed bank"
        misses=$((misses + 1))
    fi
    [[ $misses -eq 0 ]]
}

# GOOD MACROS
# Every flop starts from a random value of the seed, as in silicon, because the toggle handshakes
# of the ring head have no reset and stay unknown from an all-X start.
if [[ $mode == run ]]; then
    run_mbist run "+power_up_seed=$seed"
    status=$?
    case $status in
        0) echo "MBIST-NETLIST PASS" ;;
        1) echo "MBIST-NETLIST FAIL" ;;
    esac
    exit $status
fi

# ONE STUCK MACRO
# Bit 12 of the read data of PE 4 bank 2 is stuck at 0. A failing run that reports that bank
# alone passes the check.
fault_pe=${MBIST_FAULT_PE:-4}
fault_bank=${MBIST_FAULT_BANK:-2}
fault=(+stuck_macro=mbist_tb.dut.u_pe_$fault_pe.u_bank_$fault_bank.u_sram.u_macro +stuck_bit=12 +stuck_value=0)
if [[ $mode == fault ]]; then
    run_mbist fault "+power_up_seed=$seed" "${fault[@]}"
    status=$?
    [[ $status -eq 2 ]] && exit 2
    if [[ $status -eq 1 ]] && check_report "$out/fault.log" "$fault_pe" "$fault_bank"; then
        echo "MBIST-FAULT PASS: the ring reports PE $fault_pe bank $fault_bank alone"
        exit 0
    fi
    [[ $status -eq 0 ]] && echo "MBIST-FAULT: the run passed with a stuck macro"
    echo "MBIST-FAULT FAIL"
    exit 1
fi

# REPORT CHECK CASES
# The check must fail on the stuck run when it expects the neighbouring bank, and on a run with
# no fault, whose report names none.
if [[ $mode == fault_cases ]]; then
    run_mbist fault "+power_up_seed=$seed" "${fault[@]}" > "$out/fault.console" &
    fault_job=$!
    run_mbist clean "+power_up_seed=$seed" > "$out/clean.console" &
    clean_job=$!
    wait "$fault_job"
    fault_status=$?
    wait "$clean_job"
    clean_status=$?
    cat "$out/fault.console" "$out/clean.console"
    [[ $fault_status -eq 1 && $clean_status -eq 0 ]] \
        || fail "expected a failing stuck run and a passing clean run, got $fault_status and $clean_status"
    # expect_miss NAME LOG PE BANK LINE: the check of LOG against PE and BANK fails with LINE.
    expect_miss() {
        local name=$1 log=$2 pe=$3 bank=$4 line=$5
        check_report "$log" "$pe" "$bank" > "$out/$name.txt"
        local check_status=$?
        cat "$out/$name.txt"
        if [[ $check_status -eq 1 ]] && grep -qxF "MBIST-NETLIST CHECK: $line" "$out/$name.txt"; then
            echo "MBIST-FAULT CASE $name: fails as expected"
            return 0
        fi
        echo "MBIST-FAULT CASE $name: no failing check with '$line'"
        return 1
    }

    case_status=0
    expect_miss wrong_macro "$out/fault.log" "$fault_pe" $(((fault_bank + 1) % 8)) \
        "the ring also reports PE $fault_pe bank $fault_bank: fail" || case_status=1
    expect_miss no_report "$out/clean.log" "$fault_pe" "$fault_bank" \
        "the ring does not report PE $fault_pe bank $fault_bank as failing" || case_status=1
    if [[ $case_status -eq 0 ]]; then
        echo "MBIST-FAULT CASES PASS"
    else
        echo "MBIST-FAULT CASES FAIL"
    fi
    exit $case_status
fi

# STUCK BIT
# Bit 37 of the read data of PE 3 bank 5 is stuck at 1. The run must fail on that bank alone.
run_mbist stuck_bit "+power_up_seed=$seed" +stuck_macro=mbist_tb.dut.u_pe_3.u_bank_5.u_sram.u_macro +stuck_bit=37 +stuck_value=1
status=$?
if [[ $status -ne 1 ]]; then
    echo "MBIST-NETLIST CASE stuck_bit: expected a failing run, got status $status"
    exit 1
fi
if ! check_report "$out/stuck_bit.log" 3 5; then
    echo "MBIST-NETLIST CASE stuck_bit: expected 'PE 3 bank 5: fail' and 47 passing banks"
    exit 1
fi
echo "MBIST-NETLIST CASE stuck_bit: fails as expected"
echo "MBIST-NETLIST CASES PASS"
