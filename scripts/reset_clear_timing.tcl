# Reset clear arcs into the SRAM pins and the flops without a reset, on
# sign-off's extraction

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/flow/6_final.odb]
set corner [stage_env PDAF_RESET_CORNER ""]
set spef_dir [stage_env PDAF_SIGNOFF_SPEF_DIR ""]
set domains {
  clk_core u_rst_core
  clk_rd   u_rst_rd
  clk_reg  u_rst_reg
}

# Setup is judged at the next edge on slow delays and hold at the launching edge
# on fast ones. Each corner runs in a session of its own, because with both
# corners loaded the fast view is given the slow corner's delays.
set checks {
  slow {delay max check setup}
  fast {delay min check hold}
}

proc macro_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"}]
}

proc driven_by_logic {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# A data or scan pin of a flop whose RESET_B is tied high or open
proc unreset_flop_pin {name} {
  if {![regexp {^(.*)/(D|SCD)$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 1
  }
  return [expr {![driven_by_logic $reset]}]
}

# Drivers with a load and without parasitics. Spare cells, unused macro outputs
# and unused ports have none and are expected. A name the database does not
# know is counted, so that a naming mismatch fails.
proc unannotated_loaded_drivers {} {
  set block [ord::get_db_block]
  sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set found {}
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
      lappend found $name
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -unique $found]
}

# One corner: the worst slack of every group of endpoints, one line a group
proc time_corner {database corner delay spef} {
  load_stage $database $corner
  # Sign-off's SPEF may use another divider than the timer's.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set unannotated [unannotated_loaded_drivers]
  puts [list reset-clear annotation $corner [llength $unannotated] [lindex $unannotated 0]]

  read_mode_sdc func
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  sta::set_preset_clr_arcs_enabled 1

  # enables that a reset must reach
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach pin {A_MEN A_WEN B_MEN B_WEN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [driven_by_logic $iterm]} {
        puts [list reset-clear need $corner [$inst getName] $pin]
      }
    }
  }

  foreach {clock sync} $::domains {
    set launch [get_pins -quiet ${sync}.stage2*/CLK]
    if {[llength $launch] != 1} {
      puts [list reset-clear domain $corner $clock $sync 0]
      continue
    }
    set paths [find_timing_paths -from $launch -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [dict create]
    set counts [dict create]
    set count 0
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      # recovery and removal at the reset pins themselves are sign-off's
      if {[regexp {/(RESET_B|SET_B)$} $endpoint]} {
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        continue
      }
      incr count
      if {[regexp {^(.*)/([AB])_(MEN|WEN|REN|ADDR|DIN)(\[[0-9]+\])?$} $endpoint -> inst port class] \
        && [macro_instance $inst]} {
        set key [list pin $inst $port $class]
      } elseif {[unreset_flop_pin $endpoint]} {
        set key [list flops]
      } else {
        set key [list other]
      }
      dict incr counts $key
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $endpoint]
      }
    }
    puts [list reset-clear domain $corner $clock $sync $count]
    dict for {key value} $worst {
      lassign $value slack endpoint
      puts [list reset-clear [lindex $key 0] $corner $clock {*}[lrange $key 1 end] \
        [dict get $counts $key] [format %.3f $slack] $endpoint]
    }
  }
  puts [list reset-clear end $corner]
}

if {$corner ne ""} {
  time_corner $database $corner [dict get $checks $corner delay] $::env(PDAF_RESET_SPEF)
  exit 0
}

# Inputs
set margin [stage_env PDAF_RESET_MARGIN 0.0]
set report_file [stage_env PDAF_RESET_REPORT ""]
if {$report_file ne ""} {
  file delete $report_file
}
set threads [stage_env PDAF_RESET_THREADS 2]
set openroad [stage_env OPENROAD_EXE openroad]
set problems {}
if {![string is double -strict $margin]} {
  lappend problems "margin '$margin' is not a number"
}
if {![file exists $database]} {
  lappend problems "no database $database"
}

# Sign-off names each SPEF after its corner's Liberty, slow_1p08V_125C.spef and the like.
set spefs [dict create]
if {$spef_dir eq ""} {
  lappend problems "no sign-off parasitics folder (PDAF_SIGNOFF_SPEF_DIR)"
} else {
  dict for {name check} $checks {
    set found [glob -nocomplain -types f -directory $spef_dir ${name}_*.spef]
    if {[llength $found] != 1} {
      lappend problems "[llength $found] files ${name}_*.spef in $spef_dir, expected one"
    }
    dict set spefs $name [lindex $found 0]
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "reset clear timing: $problem"
  }
  puts "reset clear timing: FAIL"
  exit 2
}

# Corner sessions
set results [dict create]
set unparsed {}
dict for {name check} $checks {
  set ::env(PDAF_RESET_CORNER) $name
  set ::env(PDAF_RESET_SPEF) [dict get $spefs $name]
  set status [catch {
    exec timeout 30m $openroad -threads $threads -no_init -no_splash -exit [info script] 2>@1
  } output options]
  unset ::env(PDAF_RESET_CORNER) ::env(PDAF_RESET_SPEF)
  if {$status} {
    lappend problems "$name session failed: [lindex [dict get $options -errorcode] 0] [lindex [dict get $options -errorcode] end]"
  }
  foreach line [split $output "\n"] {
    if {$line eq "" || [string match {\[INFO *} $line]} {
      continue
    }
    if {[string match {child process exited*} $line]} {
      continue
    }
    if {[catch {llength $line}] || [lindex $line 0] ne "reset-clear" || [lindex $line 2] ne $name} {
      lappend unparsed "$name session: $line"
      continue
    }
    dict lappend results $name [lrange $line 1 end]
  }
}

foreach line [lrange $unparsed 0 4] {
  lappend problems "unparsed line from the $line"
}
if {[llength $unparsed] > 5} {
  lappend problems "[expr {[llength $unparsed] - 5}] more unparsed lines"
}

# Judge every corner
set lines [list "database    $database" \
  "parasitics  [dict get $spefs slow] for setup, sign-off's extraction, not scaled" \
  "            [dict get $spefs fast] for hold" \
  "timing      func, 5% OCV, clear arcs enabled, margin [format %.3f $margin] ns"]
set summary [dict create]
dict for {name check} $checks {
  set kind [dict get $check check]
  set entries [expr {[dict exists $results $name] ? [dict get $results $name] : {}}]
  set seen_end 0
  set needed {}
  set domain_paths [dict create]
  set pins [dict create]
  set groups [dict create]
  foreach entry $entries {
    switch [lindex $entry 0] {
      annotation {
        lassign $entry - - count first
        if {$count > 0} {
          lappend problems "$name: $count loaded drivers without parasitics, $first first"
        }
      }
      need {
        lappend needed [lindex $entry 2]/[lindex $entry 3]
      }
      domain {
        dict set domain_paths [lindex $entry 2] [lindex $entry 4]
      }
      pin {
        lassign $entry - - clock inst port class count slack endpoint
        dict set pins $inst $port $class [list $clock $count $slack $endpoint]
      }
      flops -
      other {
        lassign $entry group - clock count slack endpoint
        dict set groups $group $clock [list $count $slack $endpoint]
      }
      end {
        set seen_end 1
      }
      default {
        lappend problems "$name: unknown result [lindex $entry 0]"
      }
    }
  }
  if {!$seen_end} {
    lappend problems "$name: session ended without its results"
    continue
  }

  set edge [expr {$kind eq "setup" ? "next" : "launching"}]
  lappend lines "" "$kind at the $edge edge, $name corner"
  foreach {clock sync} $domains {
    set count [expr {[dict exists $domain_paths $clock] ? [dict get $domain_paths $clock] : 0}]
    lappend lines [format "  %-8s %-10s %6d paths through clear arcs" $clock $sync $count]
    if {$count == 0} {
      lappend problems "$name: no path from $sync through a clear arc"
    }
  }
  foreach pin $needed {
    lassign [split $pin /] inst pin_name
    lassign [split $pin_name _] port class
    if {![dict exists $pins $inst $port $class]} {
      lappend problems "$name: no path from a reset synchroniser to $pin"
    }
  }

  # Macro pins. The write data is shown beside its write enable and not judged:
  # while the enable is inactive at an edge the macro ignores its data.
  lappend lines [format "  %-10s %-4s %-8s %7s %7s %7s %7s %7s" macro port clock MEN REN ADDR WEN DIN]
  foreach inst [lsort [dict keys $pins]] {
    foreach port [lsort [dict keys [dict get $pins $inst]]] {
      set row [list]
      set clock -
      foreach class {MEN REN ADDR WEN DIN} {
        if {![dict exists $pins $inst $port $class]} {
          lappend row -
          continue
        }
        lassign [dict get $pins $inst $port $class] clock count slack endpoint
        lappend row $slack
        set group [dict get {MEN enable REN enable WEN enable ADDR address DIN data} $class]
        if {$group ne "data" && $slack < $margin} {
          lappend problems "judged $kind $slack at $endpoint"
        }
        if {![dict exists $summary $group $name] || $slack < [lindex [dict get $summary $group $name] 0]} {
          set beside -
          if {$group eq "data" && [dict exists $pins $inst $port WEN]} {
            set beside [lindex [dict get $pins $inst $port WEN] 2]
          }
          dict set summary $group $name [list $slack $endpoint $beside]
        }
      }
      lappend lines [format "  %-10s %-4s %-8s %7s %7s %7s %7s %7s" [lindex [split $inst .] 0] $port $clock {*}$row]
    }
  }

  foreach group {flops other} label {"unreset flops" "other endpoints (shown)"} {
    foreach {clock sync} $domains {
      if {![dict exists $groups $group $clock]} {
        continue
      }
      lassign [dict get $groups $group $clock] count slack endpoint
      lappend lines [format "  %-24s %-8s %6d %8s  %s" $label $clock $count $slack $endpoint]
      if {$group eq "flops" && $slack < $margin} {
        lappend problems "judged $kind $slack at $endpoint"
      }
      if {![dict exists $summary $group $name] || $slack < [lindex [dict get $summary $group $name] 0]} {
        dict set summary $group $name [list $slack $endpoint]
      }
    }
  }
}

# Worst of each group
lappend lines "" [format "%-22s %10s %10s" "worst slack (ns)" "setup slow" "hold fast"]
foreach group {enable address flops data other} label {"macro enables" "macro addresses" "unreset flops" "write data (shown)" "other (shown)"} {
  set row {}
  set where {}
  foreach name {slow fast} {
    if {![dict exists $summary $group $name]} {
      lappend row -
      continue
    }
    lappend row [lindex [dict get $summary $group $name] 0]
    lappend where [lindex [dict get $summary $group $name] 1]
  }
  lappend lines [format "%-22s %10s %10s  %s" $label {*}$row [join $where ", "]]
}
if {[dict exists $summary data slow]} {
  lassign [dict get $summary data slow] slack endpoint beside
  lappend lines "worst write data at the next edge $slack ns at $endpoint, its write enable $beside ns"
}

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel $text
  foreach problem $problems {
    puts $channel "FAIL $problem"
  }
  close $channel
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "reset clear timing: $problem"
  }
  puts "reset clear timing: FAIL"
  exit 1
}
puts "reset clear timing: pass"
exit 0
