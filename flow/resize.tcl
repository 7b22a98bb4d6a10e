# Port buffers, electrical repair and setup repair on the global placement
source $::env(FLOW_DIR)/common.tcl
load_stage 5_1_spares.odb

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
estimate_parasitics -placement

# The SDC holds the test inputs constant in func mode, and the repairs leave a
# constant net alone, so test_se would reach its 5,500 scan enables unbuffered.
# We lift those constants while the ports and nets are repaired. Clock ports are
# left to the clock tree.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::find_pin [get_name $port]]]
  if {$value ne "X" && ![string match *clk* [get_name $port]]} {
    lappend held $port $value
  }
}
foreach {port value} $held {
  unset_case_analysis $port
}

buffer_ports -inputs -outputs -buffer_cell $repair_buffer_cell
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# The trees are edited in the database, out of the estimator's sight, so the
# parasitics are estimated again before the repair.
source $::env(FLOW_DIR)/reset_tree.tcl
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_utilization $repair_max_utilisation

foreach {port value} $held {
  set_case_analysis $value $port
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilisation
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_utilization $repair_max_utilisation
global_connect

estimate_parasitics -placement
report_clock_slacks $build/reports/resize_slack.rpt
report_design_area

write_db $build/6_resize.odb
