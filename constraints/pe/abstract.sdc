source constraints/pe/clocks.sdc

# MODES
# One Liberty view serves every mode, so scan_en and mbist_en are left free and the view holds the
# arcs of func, mbist, shift and capture together. In shift and capture the cluster drives scan_clk
# into both clock pins, and the arcs of clk and ring_clk serve it there.
# The environment is left to the cluster's own constraints: a driving cell here would enter every arc.
