# Sourced by the netlist simulations, after the caller has defined fail().

require_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "$tool not found"
    done
}

require_files() {
    local file
    for file in "$@"; do
        [[ -f $file ]] || fail "$file not found"
    done
}

# KIT MODELS
require_tools iverilog vvp timeout sed awk
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v)
[[ ${#models[@]} -eq 4 ]] || fail "expected 4 ASAP7 RVT combinational model files, found ${#models[@]}"
require_files "${models[@]}"

# NETLIST COPIES
# The kit has Verilog models for its RVT cells only, and the LVT and SLVT cells have the same
# function.
# Tap, fill and decap cells have no ports and are left out.
copy_netlist() {
    sed 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' "$1" \
        | awk '!/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ *\( *\) *; *$/' > "$2" \
        || fail "copy of $1 failed"
}
