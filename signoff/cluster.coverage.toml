# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "pe_ring_slice"
text = ["end else if (flit_valid) begin"]
reason = "no body flit outside a packet reaches a PE stop, because the stop ahead of it passes only framed packets and leaves ring reset in the same cycle"

[[coverage.exclude]]
module = "pe_ring_slice"
text = ["end else if (write_launch && write_busy) begin", "end else if (write_pending && !write_busy) begin"]
reason = "a write never finds the crossing busy, because writes to one stop end at least four ring_clk cycles apart and the echo through clk, at eight times the ring rate, returns within three"
