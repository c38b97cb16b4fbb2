# expect: no parasitics
# Both sign-off folders as they are, except that the cluster's has no parasitics.
set -eu
mkdir -p "$CASE_DIR/cluster"
ln -s "$(realpath "$PE_OUT")" "$CASE_DIR/pe"
for entry in "$CLUSTER_OUT"/*; do
    [[ $(basename "$entry") == parasitics ]] || ln -s "$(realpath "$entry")" "$CASE_DIR/cluster/"
done
