# Clock insertion and skew per domain, func and capture, slow corner with 5% OCV,
# on sign-off's extraction of a routed database

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/flow/4_cts.odb]
set spef_dir [stage_env PDAF_SIGNOFF_SPEF_DIR ""]
set report_file [stage_env PDAF_CLOCK_REPORT ""]
set skew_limit [stage_env PDAF_SKEW_LIMIT 0.6]
set insertion_scale [stage_env PDAF_INSERTION_SCALE 1.0]
set header [format "%-8s %-8s %-9s %6s %9s %9s %9s %7s  %s" \
  domain mode clock sinks "min (ns)" "mean (ns)" "max (ns)" skew verdict]

if {![file exists $database]} {
  puts "clock report: no database $database"
  exit 2
}

# One session for each mode, as sign-off times them; this session gathers the rows.
if {![info exists ::env(PDAF_CLOCK_MODE)]} {
  if {$report_file ne ""} {
    file delete $report_file
  }

  # sign-off's slow corner, by the prefix of its Liberty name
  set ::env(PDAF_CLOCK_SPEF) ""
  if {$spef_dir ne ""} {
    set found [glob -nocomplain -types f -directory $spef_dir slow_*.spef]
    if {[llength $found] != 1} {
      puts "clock report: [llength $found] files slow_*.spef in $spef_dir, expected one"
      puts "clock report: FAIL"
      exit 2
    }
    set ::env(PDAF_CLOCK_SPEF) [lindex $found 0]
  }

  set lines {}
  set sources {}
  set failed 0
  foreach mode {func capture} {
    set ::env(PDAF_CLOCK_MODE) $mode
    set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
    unset ::env(PDAF_CLOCK_MODE)
    foreach {- source} [regexp -all -inline -line {^parasitics (.*)$} $output] {
      if {$source ni $sources} {
        lappend sources $source
      }
    }
    set rows [regexp -all -inline -line {^(?:row|note) .*$} $output]
    foreach row $rows {
      lappend lines [string range $row 4 end]
    }
    set row_count [llength [regexp -all -inline -line {^row .*$} $output]]
    if {$row_count != [dict size $::clock_domains]} {
      puts $output
      lappend lines "$mode: the session gave $row_count rows, not one for each of the [dict size $::clock_domains] domains"
      set failed 1
      continue
    }
    if {$status != 0 || [string match "*FAIL*" $rows]} {
      set failed 1
    }
  }
  if {[llength $sources] == 0} {
    set sources [list "none read"]
  }
  set lines [concat [list "database    $database" "parasitics  [join $sources {; }]" "" $header] $lines]
  set text [join $lines "\n"]
  puts $text
  if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel $text
    close $channel
  }
  if {$failed} {
    puts "clock report: FAIL"
    exit 1
  }
  puts "clock report: pass"
  exit 0
}

set mode $::env(PDAF_CLOCK_MODE)
set spef [stage_env PDAF_CLOCK_SPEF ""]
load_stage $database slow

# Parasitics as far as the layout goes; a routed database takes sign-off's
# extraction, which already carries the corner's scaling.
if {[grt::have_detailed_routes]} {
  if {$spef eq ""} {
    puts "note $mode: routed database and no sign-off parasitics (PDAF_SIGNOFF_SPEF_DIR)"
    exit 1
  }
  # Sign-off's SPEF may use another divider than the timer's.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # Drivers with a load and without parasitics. Spare cells, unused macro outputs
  # and unused ports have none and are expected. A name the database does not
  # know is counted, so that a naming mismatch fails.
  sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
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
  if {[llength $unannotated] > 0} {
    puts "note $mode: [llength $unannotated] loaded drivers without parasitics in [file tail $spef], [lindex $unannotated 0] first"
    exit 1
  }
  set parasitics "$spef, sign-off's extraction, not scaled, every loaded driver annotated"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes, the database has no detailed routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, the database has no routes"
}
puts "parasitics $parasitics"

read_mode_sdc $mode
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The derates are set again so that the figures never depend on the SDC's.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set failed 0
foreach domain [dict keys $::clock_domains] {
  set clock [domain_clock $domain $mode]
  set sinks {}
  foreach sink [tree_sinks [domain_root_net $domain]] {
    lappend sinks [lindex $sink 0]
  }
  set arrivals [clock_arrivals $sinks $clock ""]
  set reached [dict size $arrivals]
  set problems {}
  if {[llength $sinks] == 0} {
    lappend problems "no sinks behind the root"
  }
  if {$reached < [llength $sinks]} {
    lappend problems "[expr {[llength $sinks] - $reached}] sinks without $clock"
  }
  if {$reached == 0} {
    puts [format "row %-8s %-8s %-9s %6d %9s %9s %9s %7s  FAIL %s" \
      $domain $mode $clock [llength $sinks] - - - - [join $problems ", "]]
    set failed 1
    continue
  }
  set values [dict values $arrivals]
  lassign [dict_min_max $values] low high
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / $reached}]
  set skew [expr {$high - $low}]
  if {$skew > $skew_limit} {
    lappend problems [format "skew above %.2f" $skew_limit]
  }
  set spec [dict get $::clock_domains $domain]
  if {[dict exists $spec insertion]} {
    set ceiling [expr {[dict get $spec insertion] * $insertion_scale}]
    if {$high > $ceiling} {
      lappend problems [format "insertion above %.2f" $ceiling]
    }
  }
  if {[dict exists $spec floor] && $low < [dict get $spec floor]} {
    lappend problems [format "insertion below %.2f" [dict get $spec floor]]
  }
  if {[llength $problems]} {
    set verdict "FAIL [join $problems {, }]"
    set failed 1
  } else {
    set verdict pass
  }
  puts [format "row %-8s %-8s %-9s %6d %9.3f %9.3f %9.3f %7.3f  %s" \
    $domain $mode $clock $reached $low $mean $high $skew $verdict]

  # Earliest and latest sinks, for the diagnosis of a failure
  set ordered [lsort -real -stride 2 -index 1 $arrivals]
  puts [format "note %-18s earliest %.3f %s" "" [lindex $ordered 1] [lindex $ordered 0]]
  puts [format "note %-18s latest   %.3f %s" "" [lindex $ordered end] [lindex $ordered end-1]]
}
exit $failed
