# clk_core's period is a variable, not a number.
# Made-up constraints in the forms of constraints/pdaf_top.sdc
set func [expr {$::mode eq "func"}]

# create_clock -name clk_core -period 9.0 [get_ports clk_core] stays a comment.
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_rd \
    -period 8.333 [get_ports {clk_rd}]
set_clock_uncertainty -setup 0.25 [get_clocks clk_rd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rd]

if {!$func} {
    create_clock -name scan_clk -period 40 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
}

# An inter-clock figure is no clock's own.
set_clock_uncertainty -setup 0.3 -from [get_clocks clk_rd] -to [get_clocks clk_core]
