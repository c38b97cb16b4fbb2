#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

pe_out=${PE_OUT:-build/signoff/pe}
cluster_out=${CLUSTER_OUT:-build/signoff/cluster}
out=${OUT:-build/checks/hop_timing}
pairs=${PAIRS:-ew ns}
modes=${MODES:-func mbist shift capture}
corners=${CORNERS:-SS FF}
skews=${SKEWS:-0 50 -50}
wrappers=${WRAPPERS:-}
sessions=${HOP_SESSIONS:-4}

# WRAPPERS
# Two copies of the cluster per pair, generated unless a folder of wrappers is given. A given
# wrapper may come with the delays of its wires between the copies (hop_PAIR.sdc). Each session
# fails on a missing netlist of either level.
rm -rf "$out"
mkdir -p "$out"
for pair in $pairs; do
    if [[ -n $wrappers ]]; then
        if [[ ! -f $wrappers/hop_$pair.v ]]; then
            echo "FAIL no wrapper $wrappers/hop_$pair.v"
            exit 1
        fi
        cp "$wrappers/hop_$pair.v" "$out/hop_$pair.v"
        if [[ -f $wrappers/hop_$pair.sdc ]]; then
            cp "$wrappers/hop_$pair.sdc" "$out/hop_$pair.sdc"
        fi
    elif ! python3 scripts/hop_netlist.py --netlist "$cluster_out/layout/final.v" \
            --def "$cluster_out/layout/final.def" --pair "$pair" --out "$out/hop_$pair.v"; then
        echo "FAIL cannot write the wrapper of pair $pair"
        exit 1
    fi
done

# MODES
# The mesh is timed in func across both pairs. The ring (func, mbist) and the scan chains (shift,
# capture) cross the east-west pair alone.
pair_modes() {
    case $1 in
        ew) echo func mbist shift capture ;;
        ns) echo func ;;
        *) echo "FAIL no pair $1" >&2; return 1 ;;
    esac
}
runs=()
for pair in $pairs; do
    timed=$(pair_modes "$pair") || exit 1
    for mode in $modes; do
        if [[ " func mbist shift capture " != *" $mode "* ]]; then
            echo "FAIL no mode $mode"
            exit 1
        fi
        [[ " $timed " == *" $mode "* ]] && runs+=("$pair $mode")
    done
done
if (( ${#runs[@]} == 0 )); then
    echo "FAIL no interface of pairs '$pairs' is timed in modes '$modes'"
    exit 1
fi

# JOINED PARASITICS
# Each copy's nets across its PEs' edges carry the PEs' networks. The links between the two copies
# are not joined: a link's network is the sending copy's or the receiving copy's, whichever the
# timer keeps, and the other copy's wire on it is left out.
source scripts/join_parasitics.sh
join_parasitics "$cluster_out" "$pe_out" "$out" $corners || exit 1

# VIEWS
# The compressed Liberty files are unpacked once here, not by two sessions at the same time.
if ! UNPACK="$corners" sta -no_init -exit -threads 1 scripts/flat_timing.tcl > "$out/unpack.log" 2>&1; then
    echo "FAIL cannot unpack the Liberty views (see $out/unpack.log)"
    exit 1
fi

session() {
    local folder=$out/$1_$2_$3
    local checks=hold
    local wires=
    [[ $3 == SS ]] && checks="setup hold"
    [[ -f $out/hop_$1.sdc ]] && wires=$out/hop_$1.sdc
    mkdir -p "$folder"
    PAIR=$1 MODE=$2 CORNER=$3 CHECKS=$checks SKEWS=$skews PE_OUT=$pe_out CLUSTER_OUT=$cluster_out \
        NETLIST=$out/hop_$1.v WRAPPER_SDC=$wires OUT=$folder JOINED=$out/joined_$3.spef \
        sta -no_init -exit -threads 1 scripts/hop_timing.tcl > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
    grep "^FAIL" "$folder/sta.log" | sed "s|^|$1 $2 $3: |"
}

# SESSIONS
# Four at a time, on one thread each.
for run in "${runs[@]}"; do
    for corner in $corners; do
        while (( $(jobs -rp | wc -l) >= sessions )); do
            wait -n
        done
        echo "hop timing: $run $corner"
        session $run "$corner" &
    done
done
wait

python3 scripts/hop_timing.py --cluster "$cluster_out" --out "$out" --pairs "$pairs" --modes "$modes" \
    --corners "$corners" --skews "$skews"
