# Paths of every endpoint below a slack bound, one mode and corner a session

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/flow/6_final.odb]
set mode [stage_env PDAF_MODE func]
set corner [stage_env PDAF_CORNER slow]
set spef [stage_env PDAF_SPEF ""]
set bound [stage_env PDAF_SLACK_BOUND 0.0]
set report [stage_env PDAF_CLASS_REPORT ""]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "timing classes: no file '$file'"
    exit 2
  }
}
if {$report eq ""} {
  puts "timing classes: PDAF_CLASS_REPORT must be set"
  exit 2
}

load_stage $database $corner
read_spef $spef
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
# every endpoint below the bound, with input pins so that wire delay shows
set side [expr {$corner eq "fast" ? "min" : "max"}]
set channel [open $report w]
puts $channel "timing classes: $database, mode $mode, corner $corner, $side paths, parasitics $spef, slack at most $bound ns"
close $channel
report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
  -format full_clock_expanded -fields {input_pins fanout} -digits 3 >> $report
set channel [open $report]
set text [read $channel]
close $channel
set count [regexp -all -line {^Startpoint:} $text]
puts "timing classes: $mode $corner $side, $count endpoints at or below $bound ns"
