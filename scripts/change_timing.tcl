# Worst slack of the counters, the change's nets and the design, one mode and corner a session

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/saturate/flow/6_final.odb]
set mode [stage_env PDAF_MODE func]
set corner [stage_env PDAF_CORNER slow]
set spef [stage_env PDAF_SPEF [file rootname $database]_$corner.spef]
set result [stage_env PDAF_TIMING_RESULT build/saturate/flow/reports/change_timing_${mode}_$corner.txt]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "change timing: no $file"
  }
}
load_stage $database $corner
read_spef $spef
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

proc worst_path {label query side} {
  set worst ""
  foreach path [find_timing_paths {*}$query -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "change timing: no $side path $label"
  }
  return [format %+.6f $worst]
}

# counter data pins
set counter_pins [get_pins -quiet {u_input.rows_dropped[*]$_DFFE_PN0P_/D u_input.rows_discarded[*]$_DFFE_PN0P_/D}]
if {[llength $counter_pins] != 32} {
  error "change timing: [llength $counter_pins] counter D pins in $database, not 32"
}
set counter_setup [worst_path "to the counters" [list -to $counter_pins] max]
set counter_hold [worst_path "to the counters" [list -to $counter_pins] min]

# change nets
# The database before the change has none of them, so its figures stay n/a.
set change_pattern [stage_env PDAF_CHANGE_NETS ""]
set change_setup n/a
set change_hold n/a
if {$change_pattern ne ""} {
  set change_nets [get_nets -quiet $change_pattern]
  if {[llength $change_nets] == 0} {
    error "change timing: no net $change_pattern in $database"
  }
  set change_setup [worst_path "through $change_pattern" [list -through $change_nets] max]
  set change_hold [worst_path "through $change_pattern" [list -through $change_nets] min]
}

# whole design
set design {}
foreach side {max min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "change timing: no constrained $side path in $database"
  }
  lappend design [format %+.6f $slack]
}
lassign $design design_setup design_hold

set line [list $counter_setup $counter_hold $change_setup $change_hold $design_setup $design_hold]
puts "change timing $mode $corner: [join $line { }]"
file mkdir [file dirname $result]
set channel [open $result w]
puts $channel [join $line { }]
close $channel
