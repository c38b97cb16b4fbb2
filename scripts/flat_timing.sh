#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

pe_out=${PE_OUT:-build/signoff/pe}
cluster_out=${CLUSTER_OUT:-build/signoff/cluster}
out=${OUT:-build/checks/flat_timing}
modes=${MODES:-func mbist shift capture}
corners=${CORNERS:-SS FF}
sessions=2

for netlist in "$pe_out/layout/final.v" "$cluster_out/layout/final.v"; do
    if [[ ! -f $netlist ]]; then
        echo "FAIL no netlist $netlist"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

# JOINED PARASITICS
source scripts/join_parasitics.sh
join_parasitics "$cluster_out" "$pe_out" "$out" $corners || exit 1

session() {
    local folder=$out/$1_$2
    mkdir -p "$folder"
    MODE=$1 CORNER=$2 PE_OUT=$pe_out CLUSTER_OUT=$cluster_out OUT=$folder JOINED=$out/joined_$2.spef \
        sta -no_init -exit -threads 1 scripts/flat_timing.tcl > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
    grep "^FAIL" "$folder/sta.log" | sed "s|^|$1 $2: |"
}

# VIEWS
# The compressed Liberty files are unpacked once here, not by two sessions at the same time.
if ! UNPACK="$corners" sta -no_init -exit -threads 1 scripts/flat_timing.tcl > "$out/unpack.log" 2>&1; then
    echo "FAIL cannot unpack the Liberty views (see $out/unpack.log)"
    exit 1
fi

# SESSIONS
# Two at a time, on one thread each.
for mode in $modes; do
    for corner in $corners; do
        while (( $(jobs -rp | wc -l) >= sessions )); do
            wait -n
        done
        echo "flat timing: $mode $corner"
        session "$mode" "$corner" &
    done
done
wait

python3 scripts/flat_timing.py --pe "$pe_out" --cluster "$cluster_out" --out "$out" --modes "$modes" --corners "$corners"
