# Global route with timing and antenna repair

source [file join [file dirname [info script]] stage.tcl]

set input_db [stage_env PDAF_IN_DB build/flow/8_cts.odb]
set output_dir [stage_env PDAF_OUT_DIR build/flow]
load_stage $input_db {slow fast}

# The SDC's port budgets read the clock arrivals when it is read, so the
# placement parasitics come first; the global routes replace them below.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_design_area
  foreach domain {clk_core clk_rd clk_reg} {
    clock_summary $domain slow
  }
}

# Routing layers. Clock nets that drive only clock cells (trunk, H-tree, upper
# leaf levels) go on Metal5 and TopMetal1, where the macros block nothing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2 [stage_env PDAF_ADJUST_METAL2 0.65]
set_global_routing_layer_adjustment Metal3 [stage_env PDAF_ADJUST_METAL3 0.5]
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer [stage_env PDAF_ADJUST_UPPER 0.15]
}
set_macro_extension 2

pin_access
set congestion_report $output_dir/reports/congestion.rpt
file mkdir $output_dir/reports
# Ten rounds reached no overflow on this block; the default fifty went on for a
# quarter of an hour, dropping the trunk's spacing rule net by net.
set iterations [stage_env PDAF_CONGESTION_ITERATIONS 10]
if {[catch {global_route -congestion_iterations $iterations \
  -congestion_report_file $congestion_report -verbose} message]} {
  write_db $output_dir/9_global_route_failed.odb
  puts "global route failed: $message"
  exit 1
}
estimate_parasitics -global_routing
report_stage "global route"

# Repair on global-route parasitics, then reroute what moved
# Slew and capacitance with a margin, since long nets read higher once routed in
# detail than on these estimates: the register port's output nets, 1,300 um from
# the register block to the east edge, came out up to 22% over Liberty's 300 fF.
repair_design -slew_margin [stage_env PDAF_GRT_SLEW_MARGIN 30] \
  -cap_margin [stage_env PDAF_GRT_CAP_MARGIN 40] -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
set hold_margin [stage_env PDAF_HOLD_MARGIN 0.1]
repair_macro_hold global_route $hold_margin [stage_env PDAF_MACRO_HOLD_SETUP_GUARD 1.0] 3 -global_routing
repair_timing -hold -hold_margin $hold_margin \
  -setup_margin [stage_env PDAF_GRT_HOLD_SETUP_MARGIN 0.1] -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Antennas, with IHP's diode
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10

# The last round of macro hold cells is not measured before the reroute, and the
# reroute and the antenna jumpers moved macro pins again: with the counters of
# release 1.3 folded in, u_rowbuf_l's B_ADDR[4] read -0.135 ns at the slow corner
# after a last round that had read +0.005. Measure and repair them once more.
repair_macro_hold global_route_final $hold_margin [stage_env PDAF_MACRO_HOLD_SETUP_GUARD 1.0] 2 -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage "global route, repaired"
write_guides $output_dir/9_global_route.guide

# Detailed routing starts only from a clean global route with timing nearly met.
# The router stops with an error on any overflow, so reaching here means none,
# and setup reads worse here than once the layout is extracted.
set setup_floor [stage_env PDAF_ROUTE_SETUP_FLOOR -0.2]
set hold_floor [stage_env PDAF_ROUTE_HOLD_FLOOR -0.1]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns" $setup $hold]
if {$setup < $setup_floor || $hold < $hold_floor} {
  puts "global route: timing too far from met for detailed routing"
  write_db $output_dir/9_global_route_unmet.odb
  exit 1
}
write_db $output_dir/9_global_route.odb

