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
pe_placed=${PE_PLACED:-build/pe/place.odb}
cluster_placed=${CLUSTER_PLACED:-build/cluster/place.odb}
pe_map=${PE_MAP:-flow/pe/scan_chains.map}
cluster_map=${CLUSTER_MAP:-flow/cluster/scan_chains.map}
patterns=${SCAN_PATTERNS:-8}
case_patterns=${SCAN_CASE_PATTERNS:-2}
seed=${SCAN_SEED:-1}
sim_timeout=${SCAN_TIMEOUT:-5400}
python=${PYTHON_EXE:-python3}

fail() {
    echo "SCAN-CAPTURE ERROR: $*"
    exit 2
}

# TOOLS AND FILES
source scripts/netlist_sim_setup.sh
require_tools openroad "$python"
bench=(tests/netlist/sequential_cells.v tests/netlist/fakeram_256x64.v tests/netlist/scan_capture_tb.v)
require_files "${bench[@]}" tests/netlist/scan_compare.py tests/netlist/scan_mutant.py scripts/placed_netlist.tcl \
    "$pe_netlist" "$cluster_netlist" "$pe_placed" "$cluster_placed" "$pe_map" "$cluster_map"

out=build/netlist_sim/capture
[[ $cases -eq 1 ]] && out=build/netlist_sim/capture_cases
rm -rf "$out"
mkdir -p "$out"

# One shift per flop of the longest chain unloads every chain.
shifts=$(awk '$1 == "chain" && $3 > longest { longest = $3 } END { print longest + 0 }' "$pe_map" "$cluster_map")
[[ $shifts -gt 0 ]] || fail "no chain lengths in $pe_map and $cluster_map"

# NETLIST COPIES
# The reference is the placed database with its stitched chains, before the clock tree and repair.
for level in pe cluster; do
    database=$pe_placed
    [[ $level == cluster ]] && database=$cluster_placed
    echo "+ openroad scripts/placed_netlist.tcl: $database > $out/placed_$level.v"
    PLACED_ODB=$database PLACED_NETLIST=$out/placed_$level.raw.v \
        timeout 600 openroad -no_init -threads 1 -exit scripts/placed_netlist.tcl > "$out/placed_$level.log" 2>&1 \
        || fail "openroad could not write the netlist of $database, see $out/placed_$level.log"
    copy_netlist "$out/placed_$level.raw.v" "$out/placed_$level.v"
    rm -f "$out/placed_$level.raw.v"
done
copy_netlist "$pe_netlist" "$out/final_pe.v"
copy_netlist "$cluster_netlist" "$out/final_cluster.v"

# ONE SIMULATION
# simulate NAME PE_COPY CLUSTER_COPY PATTERNS writes $out/NAME.txt and $out/NAME.log.
# Every flop and bank row starts from its instance name, so both netlists start alike, and the
# banks hold their read data so that no read-data flop captures X.
simulate() {
    local name=$1 pe=$2 cluster=$3 count=$4
    local start=$SECONDS
    {
        echo "+ iverilog -g2012 -s scan_capture_tb -P scan_capture_tb.SHIFTS=$shifts -P scan_capture_tb.PATTERNS=$count <4 kit models> ${bench[*]} $cluster $pe"
        timeout 1800 iverilog -g2012 -o "$out/$name.vvp" -s scan_capture_tb -P scan_capture_tb.SHIFTS="$shifts" \
            -P scan_capture_tb.PATTERNS="$count" "${models[@]}" "${bench[@]}" "$cluster" "$pe" 2>&1 \
            | grep -v "sorry: ifnone with an edge-sensitive path"
        [[ ${PIPESTATUS[0]} -eq 0 ]] || { echo "SCAN-CAPTURE ERROR: compile of $name failed"; return 2; }
        echo "+ vvp -n $out/$name.vvp +responses=$out/$name.txt +power_up_hash=$seed +read_hold +pattern_seed=$seed"
        timeout "$sim_timeout" vvp -n "$out/$name.vvp" "+responses=$out/$name.txt" "+power_up_hash=$seed" \
            +read_hold "+pattern_seed=$seed"
        local status=$?
        echo "$name: vvp status $status, elapsed $((SECONDS - start)) s"
        [[ $status -eq 124 ]] && { echo "SCAN-CAPTURE ERROR: $name timed out after $sim_timeout s"; return 2; }
        [[ $status -eq 0 ]] && return 0
        # Unknown bits are left to the comparison, which fails on them.
        [[ $status -eq 1 && -f $out/$name.txt ]] && grep -q "^FAIL: [0-9]* unknown bits" "$out/$name.log" \
            && return 0
        echo "SCAN-CAPTURE ERROR: $name did not write a complete response"
        return 2
    } >> "$out/$name.log" 2>&1
}

# PAIR
# compare_pair REFERENCE RESPONSE PE_COPY CLUSTER_COPY PATTERNS runs both simulations side by side
# and compares their streams. Returns 0 on PASS, 1 on FAIL, 2 on error.
compare_pair() {
    local reference=$1 response=$2 pe=$3 cluster=$4 count=$5
    local start=$SECONDS
    simulate "$reference" "$out/placed_pe.v" "$out/placed_cluster.v" "$count" &
    local reference_job=$!
    simulate "$response" "$pe" "$cluster" "$count" &
    local response_job=$!
    wait "$reference_job"
    local reference_status=$?
    wait "$response_job"
    local response_status=$?
    cat "$out/$reference.log" "$out/$response.log"
    echo "both simulations: $((SECONDS - start)) s"
    [[ $reference_status -eq 0 && $response_status -eq 0 ]] || return 2
    "$python" tests/netlist/scan_compare.py --reference "$out/$reference.txt" --response "$out/$response.txt" \
        --pe-map "$pe_map" --cluster-map "$cluster_map" --patterns "$count"
}

# FINAL AGAINST PLACED
if [[ $cases -eq 0 ]]; then
    compare_pair placed final "$out/final_pe.v" "$out/final_cluster.v" "$patterns" 2>&1 | tee "$out.log"
    status=${PIPESTATUS[0]}
    case $status in
        0) echo "SCAN-CAPTURE PASS" ;;
        1) echo "SCAN-CAPTURE FAIL" ;;
        *) echo "SCAN-CAPTURE ERROR" ;;
    esac
    exit "$status"
fi

# BAD CASE
# One AO21 in the final PE netlist has its A1 and B inputs swapped. The comparison must fail and
# name the flop behind it in at least one PE.
"$python" tests/netlist/scan_mutant.py --netlist "$out/final_pe.v" --out "$out/mutant_pe.v" | tee "$out/mutant.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "no mutant written"
victim=$(sed -n 's/.*, flop \(.*\)$/\1/p' "$out/mutant.txt")
[[ -n $victim ]] || fail "the mutant names no flop"
compare_pair placed mutant "$out/mutant_pe.v" "$out/final_cluster.v" "$case_patterns" 2>&1 | tee "$out/swapped_input.log"
status=${PIPESTATUS[0]}
if [[ $status -ne 1 ]]; then
    echo "SCAN-CAPTURE CASE swapped_input: expected a failing comparison, got status $status"
    echo "SCAN-CAPTURE CASES FAIL"
    exit 1
fi
if ! grep -qF "mismatch: pe" "$out/swapped_input.log" \
    || ! grep -E "^mismatch: pe [0-5] " "$out/swapped_input.log" | grep -qF " $victim (chain"; then
    echo "SCAN-CAPTURE CASE swapped_input: no mismatch reported on $victim"
    echo "SCAN-CAPTURE CASES FAIL"
    exit 1
fi
echo "SCAN-CAPTURE CASE swapped_input: fails as expected on $victim"
echo "SCAN-CAPTURE CASES PASS"
