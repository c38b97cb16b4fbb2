#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

pe_views=${PE_VIEWS:-build/pe}
cluster_views=${CLUSTER_VIEWS:-build/cluster}
out=${OUT:-build/checks/view_check}
corners=${CORNERS:-SS TT FF}
sessions=2

for file in "$pe_views/final.v" "$pe_views/final.spef" "$cluster_views/final.v" "$cluster_views/final.spef"; do
    if [[ ! -f $file ]]; then
        echo "FAIL no $file"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

# JOINED PARASITICS
# The folders are laid out as the sign-off's, one SPEF serving every corner.
for level in pe cluster; do
    views=$([[ $level == pe ]] && echo "$pe_views" || echo "$cluster_views")
    mkdir -p "$out/levels/$level/layout" "$out/levels/$level/parasitics"
    ln -s "$(realpath "$views/final.v")" "$out/levels/$level/layout/final.v"
    for corner in $corners; do
        ln -s "$(realpath "$views/final.spef")" "$out/levels/$level/parasitics/$corner.spef"
    done
done
source scripts/join_parasitics.sh
join_parasitics "$out/levels/cluster" "$out/levels/pe" "$out" $corners || exit 1

if ! UNPACK="$corners" sta -no_init -exit -threads 1 scripts/view_check.tcl > "$out/unpack.log" 2>&1; then
    echo "FAIL cannot unpack the Liberty views (see $out/unpack.log)"
    exit 1
fi

# FLAT ARRIVALS
# Two sessions at a time, on one thread each.
session() {
    local folder=$out/$1_$2
    mkdir -p "$folder"
    LEVEL=$1 CORNER=$2 PE_VIEWS=$pe_views CLUSTER_VIEWS=$cluster_views OUT=$folder JOINED=$out/joined_$2.spef \
        sta -no_init -exit -threads 1 scripts/view_check.tcl > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
    grep "^FAIL" "$folder/sta.log" | sed "s|^|$1 $2: |"
}

for level in cluster pe; do
    for corner in $corners; do
        while (( $(jobs -rp | wc -l) >= sessions )); do
            wait -n
        done
        echo "view check: flat arrivals of $level at $corner"
        session "$level" "$corner" &
    done
done
wait

python3 scripts/view_check.py --pe "$pe_views" --cluster "$cluster_views" --arrivals "$out" --corners $corners
