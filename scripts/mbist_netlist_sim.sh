#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

cases=0
for option in "$@"; do
    case $option in
        --cases) cases=1 ;;
        *) echo "usage: $0 [--cases]" >&2; exit 2 ;;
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
for tool in iverilog vvp timeout sed awk tee; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v)
bench=(tests/netlist/sequential_cells.v tests/netlist/fakeram_256x64.v tests/netlist/mbist_tb.v)
for file in "${models[@]}" "${bench[@]}" "$pe_netlist" "$cluster_netlist"; do
    [[ -f $file ]] || fail "$file not found"
done
[[ ${#models[@]} -eq 4 ]] || fail "expected 4 ASAP7 RVT combinational model files, found ${#models[@]}"

out=build/netlist_sim/mbist
[[ $cases -eq 1 ]] && out=build/netlist_sim/mbist_cases
rm -rf "$out"
mkdir -p "$out"

# NETLIST COPIES
# The kit has Verilog models for its RVT cells only, and the LVT cells have the same function.
# Tap, fill and decap cells have no ports and are left out.
for level in pe cluster; do
    netlist=$pe_netlist
    [[ $level == cluster ]] && netlist=$cluster_netlist
    echo "+ $netlist > $out/$level.v (LVT cells named as RVT, physical cells left out)"
    sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$netlist" \
        | awk '!/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ *\( *\) *; *$/' > "$out/$level.v" \
        || fail "copy of $netlist failed"
done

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

# GOOD MACROS
# Every flop starts from a random value of the seed, as in silicon, because the toggle handshakes
# of the ring head have no reset and stay unknown from an all-X start.
if [[ $cases -eq 0 ]]; then
    run_mbist run "+power_up_seed=$seed"
    status=$?
    case $status in
        0) echo "MBIST-NETLIST PASS" ;;
        1) echo "MBIST-NETLIST FAIL" ;;
    esac
    exit $status
fi

# STUCK BIT
# Bit 37 of the read data of PE 3 bank 5 is stuck at 1. The run must fail on that bank alone.
run_mbist stuck_bit "+power_up_seed=$seed" +stuck_macro=mbist_tb.dut.u_pe_3.u_bank_5.u_sram.u_macro +stuck_bit=37 +stuck_value=1
status=$?
log=$out/stuck_bit.log
if [[ $status -ne 1 ]]; then
    echo "MBIST-NETLIST CASE stuck_bit: expected a failing run, got status $status"
    exit 1
fi
if ! grep -q "^fault: .*u_pe_3.u_bank_5.u_sram.u_macro read bit 37 stuck at 1" "$log"; then
    echo "MBIST-NETLIST CASE stuck_bit: the fault was not placed in the macro model"
    exit 1
fi
if ! grep -qx "PE 3 bank 5: fail" "$log" || [[ $(grep -c "^PE [0-5] bank [0-7]: pass$" "$log") -ne 47 ]]; then
    echo "MBIST-NETLIST CASE stuck_bit: expected 'PE 3 bank 5: fail' and 47 passing banks"
    exit 1
fi
echo "MBIST-NETLIST CASE stuck_bit: fails as expected"
echo "MBIST-NETLIST CASES PASS"
