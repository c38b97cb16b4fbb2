# expect: have no setup arc on scan_clk (shift)
# The views as they are, except that the cluster's slow view keeps the arcs of clk alone, as when
# it was written in func.
set -eu
for corner in slow typical fast; do
    cp "$PE_VIEWS/pe_$corner.lib" "$CLUSTER_VIEWS/cluster_$corner.lib" "$CASE_DIR/"
done
sed -i 's/related_pin : "scan_clk"/related_pin : "clk"/' "$CASE_DIR/cluster_slow.lib"
grep -q 'related_pin : "clk"' "$CASE_DIR/cluster_slow.lib"
