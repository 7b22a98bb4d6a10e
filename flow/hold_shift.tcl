# Hold in shift mode. scan_clk reaches clk_core's macros and clk_reg's registers
# through different trees, so the gain table's inputs, which in func are a
# crossing from clk_reg, have a hold check in shift, and so do the scan paths into
# SCD. The clock-tree stage repairs func only; this session reads the shift
# constraints, gives each short SRAM input its own delay cell, and repairs the
# registers' scan and crossing paths.

source [file join [file dirname [info script]] stage.tcl]

set input_db [stage_env PDAF_IN_DB build/flow/8_2_func.odb]
set output_dir [stage_env PDAF_OUT_DIR build/flow]
load_stage $input_db {slow fast}

# Parasitics ahead of the SDC, whose port budgets read the clock arrivals
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc shift
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

puts "== shift, before"
report_worst_slack -min -digits 3
set hold_margin [stage_env PDAF_HOLD_MARGIN 0.1]
repair_macro_hold shift $hold_margin [stage_env PDAF_MACRO_HOLD_SETUP_GUARD 1.0] 6 -placement
detailed_placement
estimate_parasitics -placement
# The registers' misses in shift are scan paths into SCD, which func does not
# time, and paths that are crossings in func (a synchroniser's first stage, the
# configuration copies), bounded there by set_max_delay. Paths inside one func
# clock see the same tree in shift and were repaired in func.
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== shift, after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
write_db $output_dir/8_cts.odb
