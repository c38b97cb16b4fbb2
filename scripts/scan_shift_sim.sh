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
pe_map=${PE_MAP:-flow/pe/scan_chains.map}
cluster_map=${CLUSTER_MAP:-flow/cluster/scan_chains.map}
sim_timeout=${SCAN_TIMEOUT:-1800}
python=${PYTHON_EXE:-python3}

fail() {
    echo "SCAN-SHIFT ERROR: $*"
    exit 2
}

# TOOLS AND FILES
source scripts/netlist_sim_setup.sh
require_tools "$python"
bench=(tests/netlist/sequential_cells.v tests/netlist/fakeram_256x64.v tests/netlist/scan_shift_tb.v)
require_files "${bench[@]}" tests/netlist/scan_trace.py "$pe_netlist" "$cluster_netlist" "$pe_map" "$cluster_map"

# ONE RUN
# run_shift DIRECTORY PE_NETLIST CLUSTER_NETLIST PE_MAP CLUSTER_MAP
# The console output is kept in DIRECTORY.log. Returns 0 on PASS, 1 on FAIL, 2 on error.
run_shift() {
    local out=$1
    local start=$SECONDS
    rm -rf "$out"
    mkdir -p "$out"
    {
        echo "netlists $2 $3"
        echo "maps $4 $5"
        copy_netlist "$2" "$out/pe.v"
        copy_netlist "$3" "$out/cluster.v"

        # CHAIN TRACE
        # The trace gives each chain's inversion parity from the netlist and its length from the map.
        "$python" tests/netlist/scan_trace.py --pe-netlist "$out/pe.v" --cluster-netlist "$out/cluster.v" \
            --pe-map "$4" --cluster-map "$5" --out "$out/chains.hex" > "$out/trace.log" 2>&1
        local trace_status=$?
        grep -E "FAIL|differs|error|Error|scan trace" "$out/trace.log"
        [[ -s $out/chains.hex ]] || { echo "SCAN-SHIFT ERROR: no chain table, see $out/trace.log"; return 2; }
        local longest
        longest=$(while read -r _ length _; do echo $((16#$length)); done < "$out/chains.hex" | sort -n | tail -n 1)
        local shifts=$((2 * longest + 100))

        # COMPILE
        echo "+ iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.SHIFTS=$shifts <4 kit models> ${bench[*]} $out/{cluster,pe}.v"
        timeout 1800 iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -P scan_shift_tb.SHIFTS=$shifts \
            "${models[@]}" "${bench[@]}" "$out/cluster.v" "$out/pe.v" > "$out/compile.log" 2>&1
        local status=$?
        grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log"
        [[ $status -eq 0 ]] || { echo "SCAN-SHIFT ERROR: compile failed (status $status)"; return 2; }

        # SIMULATE
        echo "+ vvp -n $out/sim.vvp +chains=$out/chains.hex (time-out $sim_timeout s)"
        timeout "$sim_timeout" vvp -n "$out/sim.vvp" "+chains=$out/chains.hex" > "$out/sim.log" 2>&1
        status=$?
        cat "$out/sim.log"
        echo "elapsed $((SECONDS - start)) s, logs in $out"
        [[ $status -eq 124 ]] && { echo "SCAN-SHIFT ERROR: simulation timed out after $sim_timeout s"; return 2; }
        local verdict
        verdict=$(grep -E '^(PASS|FAIL):' "$out/sim.log" | tail -n 1)
        case $verdict in
            PASS:*)
                [[ $status -eq 0 ]] || { echo "SCAN-SHIFT ERROR: PASS printed but vvp ended with $status"; return 2; }
                [[ $trace_status -eq 0 ]] || { echo "SCAN-SHIFT FAIL: the chain trace failed"; return 1; }
                return 0 ;;
            FAIL:*)
                [[ $status -ne 0 ]] || { echo "SCAN-SHIFT ERROR: FAIL printed but vvp ended with 0"; return 2; }
                return 1 ;;
            *)
                echo "SCAN-SHIFT ERROR: no verdict from the simulation (vvp status $status)"
                return 2 ;;
        esac
    } 2>&1 | tee "$out.log"
    return "${PIPESTATUS[0]}"
}

# GOOD NETLISTS
if [[ $cases -eq 0 ]]; then
    run_shift build/netlist_sim/scan "$pe_netlist" "$cluster_netlist" "$pe_map" "$cluster_map"
    status=$?
    case $status in
        0) echo "SCAN-SHIFT PASS" ;;
        1) echo "SCAN-SHIFT FAIL" ;;
    esac
    exit $status
fi

# BAD CASES
# Each must fail, not stop on an error, and print the expected line.
check_case() {
    local name=$1 status=$2 expect=$3
    if [[ $status -ne 1 ]]; then
        echo "SCAN-SHIFT CASE $name: expected a failing check, got status $status"
        return 1
    fi
    if ! grep -qE "$expect" "build/netlist_sim/case_$name.log"; then
        echo "SCAN-SHIFT CASE $name: no line matching '$expect'"
        return 1
    fi
    echo "SCAN-SHIFT CASE $name: fails as expected"
}

case_status=0
cases_dir=build/netlist_sim/cases
rm -rf "$cases_dir"
mkdir -p "$cases_dir"

# A flop in the middle of top chain 2 (index 98) takes its scan input from a constant.
victim=$(awk '$1 == "chain" { chain = $2; row = 0; next } chain == 98 && ++row == 200 { print $1; exit }' \
    "$cluster_map")
[[ -n $victim ]] || fail "no flop 200 of chain 98 in $cluster_map"
echo "+ cut chain 98 at $victim"
awk -v victim="$victim" '
    /SDFH/ && (index($0, " \\" victim " ") || index($0, " " victim " ")) { inside = 1 }
    inside { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") }
    inside && /;/ { inside = 0 }
    { print }' "$cluster_netlist" > "$cases_dir/cluster_cut.v"
cmp -s "$cluster_netlist" "$cases_dir/cluster_cut.v" && fail "the cut did not change $cluster_netlist"
run_shift build/netlist_sim/case_cut_chain "$pe_netlist" "$cases_dir/cluster_cut.v" "$pe_map" "$cluster_map"
check_case cut_chain $? "^chain +98 .*FAIL: [0-9]+ of [0-9]+ bits wrong" || case_status=1

# PE chain 4 is one flop longer in the map than in the netlist.
awk '$1 == "chain" && $2 == 4 { $3 = $3 + 1 } { print }' "$pe_map" > "$cases_dir/pe_long.map"
run_shift build/netlist_sim/case_map_length "$pe_netlist" "$cluster_netlist" "$cases_dir/pe_long.map" "$cluster_map"
check_case map_length $? "^chain +68 .*FAIL: length differs from the map" || case_status=1

if [[ $case_status -eq 0 ]]; then
    echo "SCAN-SHIFT CASES PASS"
else
    echo "SCAN-SHIFT CASES FAIL"
fi
exit $case_status
