# expect: capture SS
# The wire into u_pe_3's ring_clk pin gets a thousand times its resistance in the top's SS
# parasitics, so that PE's ring_clk tree sees scan_clk long after its clk tree, and capture must
# miss hold on the paths between them.
set -eu
mkdir -p "$CASE_DIR/pe" "$CASE_DIR/cluster/parasitics"
for entry in "$PE_OUT"/*; do
    ln -s "$(realpath "$entry")" "$CASE_DIR/pe/"
done
for entry in "$CLUSTER_OUT"/*; do
    [[ $(basename "$entry") == parasitics ]] || ln -s "$(realpath "$entry")" "$CASE_DIR/cluster/"
done
for entry in "$CLUSTER_OUT"/parasitics/*; do
    [[ $(basename "$entry") == SS.spef ]] || ln -s "$(realpath "$entry")" "$CASE_DIR/cluster/parasitics/"
done
python3 tests/cases/pd_flat_slow_pin.py "$CLUSTER_OUT/parasitics/SS.spef" u_pe_3 ring_clk 1000 \
    > "$CASE_DIR/cluster/parasitics/SS.spef"
echo capture > "$CASE_DIR/modes"
