# Sourced by the flat and hop timing scripts.
# join_parasitics CLUSTER_OUT PE_OUT OUT CORNERS...
# Writes OUT/joined_CORNER.spef for each corner: the top's SPEF with every net across a PE's edge
# carrying the PE's network on that port too (scripts/spef_stitch.py). Read on its own, the top's
# SPEF ends such a net at the PE's pin, and the timer then puts no wire between the driver and the
# loads on the far side of the edge. Prints a FAIL line and returns 1 on a missing file or error.
join_parasitics() {
    local cluster_out=$1 pe_out=$2 out=$3
    shift 3
    local instances corner spef instance
    instances=$(awk '$1 == "pe" {print $2}' "$cluster_out/layout/final.v")
    if [[ -z $instances ]]; then
        echo "FAIL no PE instance in $cluster_out/layout/final.v"
        return 1
    fi
    for corner in "$@"; do
        for spef in "$cluster_out/parasitics/$corner.spef" "$pe_out/parasitics/$corner.spef"; do
            if [[ ! -f $spef ]]; then
                echo "FAIL no parasitics $spef"
                return 1
            fi
        done
        local blocks=()
        for instance in $instances; do
            blocks+=(--block "$instance=$pe_out/parasitics/$corner.spef")
        done
        if ! python3 scripts/spef_stitch.py --top "$cluster_out/parasitics/$corner.spef" "${blocks[@]}" \
                --out "$out/joined_$corner.spef" > "$out/joined_$corner.log" 2>&1; then
            grep "^FAIL" "$out/joined_$corner.log" || echo "FAIL cannot join the parasitics of $corner (see $out/joined_$corner.log)"
            return 1
        fi
    done
}
