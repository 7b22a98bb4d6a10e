# ECO settings on the routed block (times in ns, margins in %)

# Setup at the slow corner. Sign-off read the run of record 21 ps worse than the
# flow's own extraction, and 0.1 ns leaves several times that.
set eco_setup_margin 0.1

# Setup through the reset clear arcs, at the slow corner. The clear paths are
# judged on sign-off's extraction by scripts/reset_clear_timing.tcl with no margin;
# they carry the same 0.1 ns as setup and 0.1 ns more, since the reset nets are
# among the longest nets of the block.
set eco_reset_margin 0.2

# Hold at the fast corner, with setup guarded by eco_setup_margin. The reroutes
# of the later sessions take up to 40 ps from the hold that an earlier one
# repaired (func fast 0.051 to 0.011 ns on the flow's extraction in the first
# gated build, and the gain table's A_DIN[18] at -0.013 ns in shift at sign-off),
# and sign-off must read at least 0.05 ns, so the margin is 0.1 ns.
set eco_hold_margin 0.1

# Capacitance and slew on extracted parasitics. The reroute after the repair
# added 6% to a repair buffer's net in the first gated build (317 fF against
# 300), so capacitance is repaired with 20% of margin.
set eco_cap_margin 20
set eco_slew_margin 10

# Rounds of detailed routing after a pin without access (DRT-1231), and of
# antenna repair after rerouting
set eco_route_rounds 3
set eco_antenna_rounds 3
