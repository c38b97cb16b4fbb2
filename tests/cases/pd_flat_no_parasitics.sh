# expect: no parasitics
# Both sign-off folders as they are, except that the PE's has no parasitics.
set -eu
mkdir -p "$CASE_DIR/pe" "$CASE_DIR/cluster"
for entry in "$CLUSTER_OUT"/*; do
    ln -s "$(realpath "$entry")" "$CASE_DIR/cluster/"
done
for entry in "$PE_OUT"/*; do
    [[ $(basename "$entry") == parasitics ]] || ln -s "$(realpath "$entry")" "$CASE_DIR/pe/"
done
