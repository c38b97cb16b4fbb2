source constraints/cluster/clocks.sdc

# SCAN_CLK
# In shift and capture the clock muxes pass scan_clk to both trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODES
# One Liberty view serves every mode, so scan_mode, scan_en and mbist_mode are left free and the
# view holds the arcs of func, mbist, shift and capture together: scan_clk reaches every register
# through the muxes beside clk and ring_clk.
# The environment is left to the chain's own constraints: a driving cell here would enter every arc.
