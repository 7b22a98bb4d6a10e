# Worst slack of the changed paths, the change's nets and the design, one mode and corner a session

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/change/flow/6_final.odb]
set mode [stage_env PDAF_MODE func]
set corner [stage_env PDAF_CORNER slow]
set spef [stage_env PDAF_SPEF [file rootname $database]_$corner.spef]
set result [stage_env PDAF_TIMING_RESULT build/change/flow/reports/change_timing_${mode}_$corner.txt]
set pins_file [stage_env PDAF_CHANGE_PINS build/change/changed_pins.txt]
foreach file [list $database $spef $pins_file] {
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

# changed paths' ends
set channel [open $pins_file]
set changed_pins {}
foreach pattern [split [string trim [read $channel]] "\n"] {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "change timing: no pin $pattern of $pins_file in $database"
  }
  lappend changed_pins {*}$pins
}
close $channel
set changed_setup [worst_path "to the changed pins" [list -to $changed_pins] max]
set changed_hold [worst_path "to the changed pins" [list -to $changed_pins] min]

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

set line [list $changed_setup $changed_hold $change_setup $change_hold $design_setup $design_hold]
puts "change timing $mode $corner: [join $line { }]"
file mkdir [file dirname $result]
set channel [open $result w]
puts $channel [join $line { }]
close $channel
