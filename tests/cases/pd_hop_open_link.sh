# expect: no timed path from u_west/mesh_e_tx_data[3]
# Both sign-off folders as they are, and an east-west pair whose eastward data bit 3 reaches no
# pin of the east copy.
set -eu
mkdir -p "$CASE_DIR/wrappers"
ln -s "$(realpath "$PE_OUT")" "$CASE_DIR/pe"
ln -s "$(realpath "$CLUSTER_OUT")" "$CASE_DIR/cluster"
python3 scripts/hop_netlist.py --netlist "$CLUSTER_OUT/layout/final.v" --pair ew \
    --leave-open "eastward_data[3]" --out "$CASE_DIR/wrappers/hop_ew.v"
grep -q "open_eastward_data_3" "$CASE_DIR/wrappers/hop_ew.v"
