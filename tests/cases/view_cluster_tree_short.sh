# expect: clk max rise insertion
# The views as they are, except that the cluster's fast view gives clk's latest arrival at a PE's
# pin, without the PE's own tree, as write_timing_model did.
set -eu
for corner in slow typical fast; do
    cp "$PE_VIEWS/pe_$corner.lib" "$CLUSTER_VIEWS/cluster_$corner.lib" "$CASE_DIR/"
done
python3 - "$CASE_DIR/cluster_fast.lib" "$PE_VIEWS/pe_fast.lib" <<'PYTHON'
import re
import sys

view, pe_view = sys.argv[1:]
pattern = r'(\n    pin\("clk"\) \{.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)'
inside = float(re.search(pattern, open(pe_view).read(), re.S).group(2))
text = open(view).read()
text, count = re.subn(pattern, lambda match: match.group(1) + f"{float(match.group(2)) - inside:.5f}", text, count=1, flags=re.S)
if count != 1:
    sys.exit("no max clock tree path of clk")
open(view, "w").write(text)
PYTHON
