#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

bad=0
for option in "$@"; do
    case $option in
        --bad) bad=1 ;;
        *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
    esac
done

sim_timeout=${FOUR_STATE_TIMEOUT:-900}
start=$SECONDS

run() {
    echo "+ $*"
    "$@"
}

fail() {
    echo "FOUR-STATE ERROR: $*"
    exit 2
}

# TOOLS AND FILES
tools=(iverilog vvp timeout sed)
if [[ $bad -eq 1 ]]; then
    tools+=(patch yosys)
fi
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v)
bench=(tests/four_state/fakeram_256x64.v tests/four_state/cluster_reset_tb.v)
tops=(-s cluster_reset_tb)
patch_file=tests/cases/four_state_no_reset.patch
needed=("${models[@]}" "${bench[@]}" build/pe/synth.v)
if [[ $bad -eq 1 ]]; then
    needed+=("$patch_file" flow/synth.tcl)
else
    needed+=(build/cluster/synth.v)
fi
for file in "${needed[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done
[[ ${#models[@]} -eq 5 ]] || fail "expected 5 ASAP7 RVT cell model files, found ${#models[@]}"

name=reset
[[ $bad -eq 1 ]] && name=no_reset
out=build/four_state/$name
rm -rf "$out"
mkdir -p "$out"
cluster_netlist=build/cluster/synth.v

# MUTANT NETLIST
# The patch is applied to a copy of the RTL and only the cluster is synthesized again. The PE
# netlist is reused, as the patch touches no PE file.
if [[ $bad -eq 1 ]]; then
    run cp -r rtl "$out/rtl" || fail "copy of the RTL failed"
    run patch -p1 -d "$out" -i "$PWD/$patch_file" || fail "patch did not apply"
    rtl_files="$out/rtl/pe_pkg.sv $(ls "$out"/rtl/*.sv | grep -v '/pe_pkg.sv$' | sort | tr '\n' ' ')"
    block_lib=
    [[ -f build/pe/pe_slow.lib ]] && block_lib=build/pe/pe_slow.lib
    echo "+ yosys -c flow/synth.tcl (TOP=cluster OUT=$out RTL from $out/rtl BLOCK_LIB=$block_lib)"
    TMPDIR=/tmp TOP=cluster OUT=$out PERIOD_PS=1250 VTS="LVT RVT" RTL="$rtl_files" BLOCKS=pe \
        BLOCK_LIB="$block_lib" timeout 1800 yosys -q -l "$out/synth.log" -c flow/synth.tcl \
        || fail "synthesis of the patched cluster failed, see $out/synth.log"
    cluster_netlist=$out/synth.v
fi

# NETLIST COPIES
# The kit has Verilog models for its RVT cells only. The LVT cells have the same function, so
# the copies name the RVT twin of every cell.
echo "+ sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $cluster_netlist > $out/cluster.v"
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$cluster_netlist" > "$out/cluster.v" || fail "netlist copy failed"
echo "+ sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' build/pe/synth.v > $out/pe.v"
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' build/pe/synth.v > "$out/pe.v" || fail "netlist copy failed"

# COMPILE
# Icarus cannot elaborate the RTL itself (enum assignments without casts), so the gate netlists
# are simulated. The kit models trigger "ifnone with an edge-sensitive path" notices, which are
# left out of the console.
echo "+ iverilog -g2012 -o $out/sim.vvp ${tops[*]} <5 kit cell models> $out/cluster.v $out/pe.v ${bench[*]}"
timeout 900 iverilog -g2012 -o "$out/sim.vvp" "${tops[@]}" "${models[@]}" "$out/cluster.v" "$out/pe.v" \
    "${bench[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log"
[[ $status -eq 0 ]] || fail "compile failed (status $status), see $out/compile.log"

# SIMULATE
echo "+ vvp -n $out/sim.vvp (time-out $sim_timeout s)"
timeout "$sim_timeout" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[[ $status -eq 124 ]] && fail "simulation timed out after $sim_timeout s"
verdict=$(grep -E '^(PASS|FAIL):' "$out/sim.log" | tail -n 1)
echo "elapsed $((SECONDS - start)) s, logs in $out"

# VERDICT
case $verdict in
    PASS:*) [[ $status -eq 0 ]] || fail "PASS printed but vvp ended with status $status" ;;
    FAIL:*) [[ $status -ne 0 ]] || fail "FAIL printed but vvp ended with status 0" ;;
    *) fail "no verdict from the simulation (vvp status $status)" ;;
esac
if [[ $bad -eq 1 ]]; then
    if [[ $verdict == FAIL:* ]]; then
        echo "FOUR-STATE PASS: the patched design failed as expected"
        exit 0
    fi
    echo "FOUR-STATE FAIL: the patched design was not caught"
    exit 1
fi
if [[ $verdict == PASS:* ]]; then
    echo "FOUR-STATE PASS"
    exit 0
fi
echo "FOUR-STATE FAIL"
exit 1
