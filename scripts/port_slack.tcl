# Worst setup and hold slack of each port group, one mode and corner a session

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/flow/6_final.odb]
set mode [stage_env PDAF_MODE func]
set corner [stage_env PDAF_CORNER slow]
set spef [stage_env PDAF_SPEF build/flow/6_final_$corner.spef]
set report [stage_env PDAF_PORT_REPORT build/flow/reports/port_slack_${mode}_$corner.rpt]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "port slack: no $file"
  }
}
load_stage $database $corner
read_spef $spef
set ::clock_tree_built 1

set groups {
  pix_inputs   {from {pix_valid pix_tag[*] pix_data[*]}}
  crv_ready    {from {crv_ready}}
  crv_outputs  {to {crv_valid crv_data[*] crv_last}}
  reg_inputs   {from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  reg_outputs  {to {reg_ack reg_rdata[*]}}
}

proc worst_path {direction ports side} {
  set worst ""
  foreach port [get_ports $ports] {
    set paths [find_timing_paths -$direction $port -path_delay $side -group_path_count 1]
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port]]
      }
    }
  }
  if {$worst eq ""} {
    error "port slack: no $side path $direction $ports"
  }
  return $worst
}

set lines {}
read_mode_sdc $mode
set_propagated_clock [all_clocks]
foreach {group query} $groups {
  lassign $query direction ports
  lassign [worst_path $direction $ports max] setup setup_port
  lassign [worst_path $direction $ports min] hold hold_port
  lappend lines [format "%-8s %-5s %-12s %8.3f %-16s %8.3f %s" $mode $corner $group $setup $setup_port $hold $hold_port]
}
set header [format "%-8s %-5s %-12s %8s %-16s %8s %s" mode corner group setup "(port)" hold "(port)"]
set text [join [concat [list "port slack on $database with $spef (ns)" $header] $lines] \n]
puts $text
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel $text
close $channel
