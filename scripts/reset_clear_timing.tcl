# Reset clear arcs: timing from each reset synchroniser's last stage through the
# flops it clears to the pins they drive, func mode, slow corner with 5% OCV.
#
# OpenSTA leaves a flop's clear arc (RESET_B to Q) out of timing unless asked, so
# the sign-off run times each synchronised reset up to the flops' RESET_B pins
# (recovery and removal) but not on from their outputs. This script turns the
# clear arcs on and takes every path from a synchroniser's second stage through a
# clear arc. What must settle by the next clock edge after reset assertion:
#
#   - every macro write enable (*_WEN): a write enable that clears late could
#     write a row with data and address that are changing;
#   - the D and SCD pins of flops without a reset (RESET_B tied high), which keep
#     what they capture.
#
# Paths to other endpoints are reported, not judged: the macro data, address and
# enable pins matter only to a write, which the write enable rules out, or to a
# read, whose data goes to read registers that the reset holds clear; and a
# cleared flop's D pin is not captured while its reset is held.
#
# The script fails on negative slack (or slack under PDAF_RESET_MARGIN) at a
# judged endpoint, on a domain with no path through a clear arc, and on a session
# that cannot run.

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/flow/6_final.odb]
set report_file [stage_env PDAF_RESET_REPORT ""]
set margin [stage_env PDAF_RESET_MARGIN 0.0]
set domains {
  clk_core u_rst_core
  clk_rd   u_rst_rd
  clk_reg  u_rst_reg
}

if {![file exists $database]} {
  puts "reset clear timing: no database $database"
  puts "reset clear timing: FAIL"
  exit 2
}

load_stage $database slow
sta::set_preset_clr_arcs_enabled 1

# Parasitics as far as the layout goes, as in the clock report
if {[grt::have_detailed_routes]} {
  rename_clashing_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  close [file tempfile spef_file pdaf_reset.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

read_mode_sdc func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# A macro write enable, or a data pin of a flop whose reset is tied high
proc judged_endpoint {name} {
  if {[regexp {/[AB]_WEN$} $name]} {
    return 1
  }
  if {![regexp {^(.*)/(D|SCD)$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 1
  }
  set driver [[$reset getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]}]
}

set lines [list "database    $database" "parasitics  $parasitics, func, slow corner, clear arcs enabled" ""]
lappend lines [format "%-8s %-12s %6s %6s %10s %10s  %s" domain synchroniser paths judged "judged" "reported" verdict]
set failed 0
set details {}
foreach {clock sync} $domains {
  set launch [get_pins -quiet ${sync}.stage2*/CLK]
  if {[llength $launch] != 1} {
    lappend lines [format "%-8s %-12s %6s %6s %10s %10s  FAIL %s" $clock $sync - - - - "no single stage2 flop"]
    set failed 1
    continue
  }
  set paths [find_timing_paths -from $launch -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set worst_path ""
  set other ""
  set other_path ""
  set count 0
  set judged 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    # recovery checks at the reset pins themselves are sign-off's
    if {[regexp {/(RESET_B|SET_B)$} $endpoint]} {
      continue
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    incr count
    if {[judged_endpoint $endpoint]} {
      incr judged
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $path
      }
    } elseif {$other eq "" || $slack < $other} {
      set other $slack
      set other_path $path
    }
  }
  if {$count == 0} {
    lappend lines [format "%-8s %-12s %6d %6s %10s %10s  FAIL %s" $clock $sync 0 0 - - "no path through a clear arc"]
    set failed 1
    continue
  }
  set verdict pass
  if {$judged > 0 && $worst < $margin} {
    set verdict [format "FAIL slack under %.3f" $margin]
    set failed 1
  }
  set judged_text -
  if {$judged} {
    set judged_text [format %.3f $worst]
  }
  set other_text -
  if {$other ne ""} {
    set other_text [format %.3f $other]
  }
  lappend lines [format "%-8s %-12s %6d %6d %10s %10s  %s" $clock $sync $count $judged \
    $judged_text $other_text $verdict]
  if {$judged} {
    lappend details [format "  %-8s worst judged endpoint   %s" $clock [get_full_name [get_property $worst_path endpoint]]]
  }
  if {$other ne ""} {
    lappend details [format "  %-8s worst reported endpoint %s" $clock [get_full_name [get_property $other_path endpoint]]]
  }
}

set text [join [concat $lines [list ""] $details] "\n"]
puts $text
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel $text
  close $channel
}
if {$failed} {
  puts "reset clear timing: FAIL"
  exit 1
}
puts "reset clear timing: pass"
exit 0
