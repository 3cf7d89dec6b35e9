# Case for the hold stage's check sessions: the functional constraints with 1.0 ns more setup
# uncertainty on clk_core than they give, so that the routed database's setup slack at the slow
# corner (about +0.57 ns) falls below zero and the session must fail on it.
source constraints/tsr_func.sdc
set_clock_uncertainty -setup 1.226 [get_clocks clk_core]
