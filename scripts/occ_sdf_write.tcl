# SDF of the final database at one corner from sign-off's SPEF of that corner,
# for the timed OCC simulation

source [file join [file dirname [info script]] .. flow stage.tcl]

set input_db [stage_env PDAF_IN_DB build/flow/6_final.odb]
set corner [stage_env PDAF_CORNER slow]
set spef [stage_env PDAF_SPEF ""]
set sdf [stage_env PDAF_SDF build/flow/6_final_$corner.sdf]
if {$spef eq "" || ![file isfile $spef]} {
  puts "Error: no SPEF '$spef' for the $corner corner (PDAF_SPEF)"
  exit 1
}

load_stage $input_db $corner

# Sign-off's SPEF may use another divider than the timer's.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# The report goes to the log, where sim_occ_timed.sh reads the unannotated drivers.
sta::with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
puts $report

# Drivers with a load and without parasitics. Spare cells, unused macro outputs
# and unused ports have none and are expected. A name the database does not
# know is counted, so that a naming mismatch fails.
set block [ord::get_db_block]
set unannotated {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net ""
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    }
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq ""} {
    lappend unannotated $name
    continue
  }
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend unannotated $name
      break
    }
  }
}
set unannotated [lsort -unique $unannotated]
puts "loaded drivers without parasitics: [llength $unannotated]"
if {[llength $unannotated] > 0} {
  puts "Error: [llength $unannotated] loaded drivers without parasitics in [file tail $spef], [lindex $unannotated 0] first"
  exit 1
}

# One mode is enough, because write_sdf also writes the arcs that the mode's
# constants disable (the OCC mux select and scan_clk arcs in func).
read_mode_sdc func
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 -no_timestamp $sdf
puts "wrote $sdf ($corner, $spef)"
