# expect: ring eastward in func setup at SS, skew 0 ps
# Both sign-off folders as they are, and an east-west pair whose ring data bit 5 takes 12 ns on
# its wire from the west copy into the east copy.
set -eu
mkdir -p "$CASE_DIR/wrappers"
ln -s "$(realpath "$PE_OUT")" "$CASE_DIR/pe"
ln -s "$(realpath "$CLUSTER_OUT")" "$CASE_DIR/cluster"
echo func > "$CASE_DIR/modes"
python3 scripts/hop_netlist.py --netlist "$CLUSTER_OUT/layout/final.v" --def "$CLUSTER_OUT/layout/final.def" \
    --pair ew --out "$CASE_DIR/wrappers/hop_ew.v"
python3 tests/cases/pd_hop_wire_delay.py --netlist "$CLUSTER_OUT/layout/final.v" --from "ring_out_data[5]" \
    --to "ring_in_data[5]" --delay 12000 > "$CASE_DIR/wrappers/hop_ew.sdc"
