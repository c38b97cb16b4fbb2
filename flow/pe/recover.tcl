# SETUP AND HOLD RECOVERY (flow/stages/recover.tcl)
# Kept apart from closing.tcl, which every earlier stage reads.
# The ECO's far-pin buffers and port delays are timed without parasitics on their new nets
# (EST-0027). On the PE rebuilt with its row gaps free the ECO read +19.6 ps before routing its
# edits and -16.3 ps once extracted, on a lane's adder path through far_slew_711067 (BUFx4, 137.7 ps
# into 15.4 fF). A round after the ECO, on its extracted database, gives each data buffer of x2 to x4
# drive on a path under 5 ps the x6f buffer where setup improves and hold keeps 1 ps, mends hold
# under 1 ps with delay buffers beside the endpoint. A clock net whose register pins see more than
# 58 ps at SS (the sign-off's 60 ps at TT) gives its far sinks a driver of their own
# (recover_clock_split): ring_rst_q_reg/CLK read 81.6 ps at TT on the rebuilt PE. A repeater
# halfway along that net instead left its far sinks slow, a second round put another on its new
# net, and hold read -24.3 ps at FF.
set recover_margin 5
set recover_hold 1
set recover_clock_slew 58
set recover_clock_split 1
