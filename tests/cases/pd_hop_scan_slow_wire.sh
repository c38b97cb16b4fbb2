# expect: scan eastward in shift setup at SS, skew 0 ps
# Both sign-off folders as they are, and an east-west pair whose scan chain 40 takes 12 ns on its
# wire from the west copy into the east copy.
set -eu
mkdir -p "$CASE_DIR/wrappers"
ln -s "$(realpath "$PE_OUT")" "$CASE_DIR/pe"
ln -s "$(realpath "$CLUSTER_OUT")" "$CASE_DIR/cluster"
echo shift > "$CASE_DIR/modes"
python3 scripts/hop_netlist.py --netlist "$CLUSTER_OUT/layout/final.v" --def "$CLUSTER_OUT/layout/final.def" \
    --pair ew --out "$CASE_DIR/wrappers/hop_ew.v"
python3 tests/cases/pd_hop_wire_delay.py --netlist "$CLUSTER_OUT/layout/final.v" --from "scan_out[40]" \
    --to "scan_in[40]" --delay 12000 > "$CASE_DIR/wrappers/hop_ew.sdc"
