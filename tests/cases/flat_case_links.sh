# Sourced by the flat timing cases: links both sign-off folders into $CASE_DIR as they are, but
# for the PE's slow-corner parasitics, which the case writes itself to $CASE_DIR/pe/parasitics/SS.spef.
test -f "$PE_OUT/parasitics/SS.spef"
mkdir -p "$CASE_DIR/pe/parasitics" "$CASE_DIR/cluster"
for entry in "$CLUSTER_OUT"/*; do
    ln -s "$(realpath "$entry")" "$CASE_DIR/cluster/"
done
for entry in "$PE_OUT"/*; do
    [[ $(basename "$entry") == parasitics ]] || ln -s "$(realpath "$entry")" "$CASE_DIR/pe/"
done
for spef in "$PE_OUT"/parasitics/*.spef; do
    ln -s "$(realpath "$spef")" "$CASE_DIR/pe/parasitics/"
done
rm "$CASE_DIR/pe/parasitics/SS.spef"
