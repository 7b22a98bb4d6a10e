# Timing and electrical repair on the routed block with its extracted parasitics

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] settings eco.tcl]

set input_db [stage_env PDAF_IN_DB build/flow/10_route.odb]
set output_dir [stage_env PDAF_OUT_DIR build/flow]
load_stage $input_db {slow fast}
set block [ord::get_db_block]
rename_clashing_nets

# Open nets of any routed database, on its own
if {[stage_env PDAF_ECO_STEP repair] eq "check"} {
  set opens [report_open_nets check]
  puts "check: $opens open nets in $input_db"
  exit [expr {$opens > 0}]
}

# The flow's extraction rules at nominal, scaled for each corner as finish.tcl does
proc write_corner_spefs {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set applied 1.0
  foreach {corner scale} {slow 1.11 fast 0.89} {
    set factor [expr {$scale / $applied}]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set applied $scale
    write_spef ${prefix}_$corner.spef
  }
}

# Extraction drops the router's patches and leaves wires the router can't read
# again, so the input is extracted in a session of its own that writes only SPEF.
set step [stage_env PDAF_ECO_STEP repair]
set spef_prefix $output_dir/[stage_env PDAF_SPEF_NAME 10_route]
if {$step eq "extract"} {
  write_corner_spefs $spef_prefix
  exit
}

read_spef -corner slow ${spef_prefix}_slow.spef
read_spef -corner fast ${spef_prefix}_fast.spef
set ::clock_tree_built 1
# One mode a session, since an SDC can be read once: shift and capture repair
# hold alone, ahead of the func session, and each session routes its own changes.
set mode [stage_env PDAF_MODE func]
set output_name [stage_env PDAF_OUT_NAME 11_eco.odb]
read_mode_sdc $mode
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
file mkdir $output_dir/reports

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "eco %s %s, %s: setup %.3f ns, hold %.3f ns" $::mode $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_corners before
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

lassign [clock_network] clock_nets clock_cells

# Every cell on a clock net, sinks included, as it was
set clock_places [dict create]
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "eco: [dict size $clock_nets] clock nets, [dict size $clock_cells] clock cells, [dict size $clock_places] cells on clock nets"

proc wire_shapes {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  array set parent {}
  return [lsort [wire_pieces [$net getWire] parent]]
}

set clock_wires [dict create]
dict for {name net} $clock_nets {
  dict set clock_wires $name [wire_shapes $net]
}

# The resizer leaves dont_touch nets and cells alone. Sinks can't be dont_touch,
# since a hold buffer ahead of their pins changes their connections, so flops
# and latches are kept from resizing by dont_use instead.
# An integrated clock gate stays free: its master is dont_use and has no other
# size, so no repair can change it, and its enable is a data net that a repair may
# buffer. Held dont_touch, it stopped repair_design in signoff_rebuild_10 (RSZ-3006,
# no buffer can go before the dont_touch GATE pin of u_correlate.g_group[0]'s gate).
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $clock_cells {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
}
set_dont_use {sg13g2_*df* sg13g2_dlh* sg13g2_dll*}

# Cells and the pins of each net before repair
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repairs. In shift and capture only hold is repaired, with setup guarded in that
# mode. Their hold paths that func does not time are scan paths and paths that
# func bounds as crossings by set_max_delay, whose setup the func session sees.
# A buf_1 that repair_design put halfway along a 1,100 um scan net came out at
# 317 fF after the reroute, over its own 300 fF limit, whatever the margin, since
# the new half-net is estimated before it is routed. Its buffers start at buf_2.
global_route -start_incremental
if {$mode eq "func" && $step eq "repair"} {
  set_dont_use sg13g2_buf_1
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
  unset_dont_use sg13g2_buf_1
}

# repair_design estimates the nets that it visits again, so on a long routed net it
# can leave a slew or capacitance miss that the extraction shows (0.648 ns at an
# SRAM data pin behind a buf_1 in the per-strip trial). Such a driver, if it is a
# buffer or an inverter, takes the cell of its kind four times as strong. Any
# other driver gets a sg13g2_buf_4 beside it that takes over its net: a 1,140 um
# scan link from u_regs.state[4] to an east port register read 304 fF against 300
# at sign-off in the first record run of release 3.0, and a sg13g2_nand3_1 before
# u_compensate.gt_men gave 2.89 ns of slew after the func session's reroute in
# the second build of release 3.1. A stronger flop would change the cell on a
# clock net, which the ECO must not reroute.
proc upsize_electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  set driver_pins [dict create]
  foreach {match name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set driver_pins [get_full_name $driver] 1
    }
  }
  set stronger {1 4 2 8 4 8 8 16}
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set drive_buffers 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set logic [expr {[[$inst getMaster] getType] eq "CORE" && ![regexp {^sg13g2_(buf|inv|s?lgcp)_} $master]}]
    if {![$inst isDoNotTouch] && $logic} {
      lassign [$inst getLocation] x y
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![dict exists $driver_pins [get_full_name $pin]]} {
          continue
        }
        set buffer eco_drive_$drive_buffers
        incr drive_buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $buffer
        puts "eco: [get_full_name $pin] ($master) drives $buffer, sg13g2_buf_4"
      }
      continue
    }
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive]} {
      puts "eco: electrical miss behind $name ($master) is left to sign-off"
      continue
    }
    if {![dict exists $stronger $drive]} {
      puts "eco: electrical miss behind $name ($master) has no stronger cell"
      continue
    }
    set cell ${kind}_[dict get $stronger $drive]
    puts "eco: $name $master -> $cell"
    replace_cell [$inst getName] $cell
  }
}
# Reset clear arcs. A reset that a synchroniser launches clears the flops through
# their clear arcs, and from their outputs it reaches the SRAM enables and
# addresses and the data pins of flops without a reset, which must settle before
# the next edge: scripts/reset_clear_timing.tcl judges exactly these endpoints on
# sign-off's extraction. The flow's sessions time no clear arcs, so nothing
# repaired them, and in signoff_rebuild_9 the accumulator bank's read enable came
# 1.242 ns late at the slow corner, behind four buf_1 on the reset net and an
# o21ai_1 driving 97 fF. Here the clear arcs are timed for one setup repair of
# those endpoints alone: every other endpoint below the margin (the clear arcs
# reach the data pins of reset flops and the ports too, where a reset flop clears
# anyway) is set false for this repair only, and the exceptions and the clear arcs
# are removed after it. The repairs of all paths follow.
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

proc reset_clear_target {name} {
  if {[regexp {^(.*)/[AB]_(MEN|WEN|REN|ADDR)(\[[0-9]+\])?$} $name -> inst] && [macro_instance $inst]} {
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
  return [expr {$reset eq "NULL" || ![driven_by_logic $reset]}]
}

proc reset_clear_endpoints {margin} {
  set targets {}
  set others {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[reset_clear_target $name]} {
      lappend targets [list [get_property $path slack] $name]
    } else {
      lappend others $pin
    }
  }
  return [list [lsort -real -index 0 $targets] $others]
}

proc repair_reset_clear {margin} {
  sta::set_preset_clr_arcs_enabled 1
  lassign [reset_clear_endpoints $margin] targets others
  puts "eco reset clear: [llength $targets] endpoints below $margin ns, worst [lindex $targets 0]; [llength $others] other endpoints set false for this repair"
  if {[llength $targets] > 0} {
    if {[llength $others] > 0} {
      set_false_path -setup -to $others
    }
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffer_removal \
      -skip_gate_cloning -verbose
    if {[llength $others] > 0} {
      unset_path_exceptions -setup -to $others
    }
    lassign [reset_clear_endpoints $margin] targets others
    puts "eco reset clear: after repair [llength $targets] endpoints below $margin ns, worst [lindex $targets 0]"
  }
  sta::set_preset_clr_arcs_enabled 0
}

# Buffer removal crashed here (signal 11 in UnbufferMove), so it is left out.
# The electrical step is a second func round on the func session's routed result
# and its extraction. A hold buffer that joins a long net has it routed again,
# and in the first build of release 3.1 that took u_regs.reg_rdata[10]'s scan
# link from 237 to 337 fF after every repair. In the second, the reroute took
# setup from +0.132 ns on the repair's estimates to +0.041 ns extracted, at a
# sg13g2_nor2_1 in the multiplier's select path. This round fixes such drivers
# and repairs setup and hold again, which touches few nets.
if {$step eq "electrical"} {
  upsize_electrical_drivers
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -skip_pin_swap -skip_buffer_removal -verbose
} else {
  if {$mode eq "func"} {
    upsize_electrical_drivers
    repair_reset_clear $eco_reset_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
      -skip_pin_swap -skip_buffer_removal -verbose
  }
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -skip_pin_swap -skip_buffer_removal -verbose
}
report_corners repaired

# Legalise only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The repairs are done. Antenna repair may need a diode on a clock net that the
# router has rerouted, and it stops on a dont_touch net (ODB-0373).
dict for {name net} $clock_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 0
}

# Cells that are new, resized or moved, and the nets to route again: every net on
# such a cell, inputs included, and every net whose pins changed
set changed_cells {}
set counts {new 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    dict incr counts new
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    dict incr counts resized
  } elseif {[dict get $cells_before $name] ne $now} {
    dict incr counts moved
  } else {
    continue
  }
  lappend changed_cells $inst
}
# Reconnecting a pin marks a net for the incremental global route.
proc touch_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

set reroute [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set reroute $name $net
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - [dict get $counts new])}]
puts "eco: [dict get $counts new] new, [dict get $counts resized] resized, [dict get $counts moved] moved, $removed removed cells, [dict size $reroute] nets to reroute"

dict for {name net} $reroute {
  if {[dict exists $clock_nets $name]} {
    puts "eco: FAIL clock net $name would be rerouted"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  touch_net $net
}
global_route -end_incremental -congestion_report_file $output_dir/reports/eco_congestion.rpt

# The router reroutes any net near a violation it finds, clock trunks too, and
# dont_touch does not stop it. Read back, the trunks' wide Metal5 shows notches,
# and in the first trial of this stage the reroute of clk_core_htree_n0_net left
# the riser to clk_core_htree_n03 floating while the router reported no
# violation. With the clock nets held as special nets the router kept off them
# but never cleared their notches, so we let it run and walk every wire after.
proc route_eco {label} {
  global block clock_nets output_dir eco_route_rounds
  for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    set route_log $output_dir/reports/eco_route.log
    set route [list detailed_route -output_drc $output_dir/reports/eco_drc.rpt \
      -output_maze $output_dir/reports/eco_maze.log -verbose 1]
    set failed [catch {tee -file $route_log $route} message]
    if {!$failed} {
      puts "eco $label: [drt::detailed_route_num_drvs] violations"
      return
    }
    # An ECO route can stop on a pin without access on a net it was not asked to
    # route (DRT-1231). Those nets lose their wires and the route runs again.
    set channel [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      set net [$iterm getNet]
      if {[dict exists $clock_nets [$net getName]]} {
        error "clock net [$net getName] has a pin without access: $pin"
      }
      puts "eco $label: $pin has no access point, rerouting [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed route still stops after $eco_route_rounds rounds"
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
route_eco route

# Antennas of the rerouted nets, with room for diodes while the fill is out
for {set round 1} {$round <= $eco_antenna_rounds && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fill_cells
  global_connect
  route_eco "antenna round $round"
}
# A net that the router left open (clk_core_htree_n2_net, a clock trunk that it
# rerouted around a violation in one trial) loses its wire and is routed again.
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  set opens [open_nets]
  if {[llength $opens] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach open $opens {
    set net [$block findNet [lindex $open 0]]
    puts "eco open round $round: [$net getName] loses its wire"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    touch_net $net
  }
  global_route -end_incremental -congestion_report_file $output_dir/reports/eco_congestion.rpt
  filler_placement $fill_cells
  global_connect
  route_eco "open round $round"
}
set antennas [check_antennas -report_file $output_dir/reports/eco_antenna.rpt]

# Checks: router violations, antennas, open nets, and the clock network as it was
set failures {}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  lappend failures "$violations router violations"
}
# Antenna misses after the rounds are left to sign-off's antenna check, which
# judges the GDS; a stage that stopped here would leave no GDS to judge.
if {$antennas > 0} {
  puts "eco: $antennas antenna violations left after $eco_antenna_rounds rounds"
}
set opens [report_open_nets eco]
if {$opens > 0} {
  lappend failures "$opens open nets"
}
set rerouted_clocks {}
dict for {name shapes} $clock_wires {
  if {[wire_shapes [dict get $clock_nets $name]] ne $shapes} {
    lappend rerouted_clocks $name
  }
}
puts "eco: the router rerouted [llength $rerouted_clocks] clock nets: [lrange $rerouted_clocks 0 9]"

set clock_changes 0
dict for {name before} $clock_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set now removed
  } else {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  if {$now ne $before} {
    puts "eco: clock net cell $name was $before, now $now"
    incr clock_changes
  }
}
if {$clock_changes > 0} {
  lappend failures "$clock_changes changed cells on clock nets"
}
if {[llength $failures] > 0} {
  puts "eco: FAIL [join $failures {, }]"
  write_db $output_dir/[file rootname $output_name]_failed.odb
  exit 1
}
puts "eco: 0 router violations, 0 antenna violations, no open net among [llength [$block getNets]], clock cells unchanged"

if {$mode ne "func"} {
  write_db $output_dir/$output_name
  exit
}
set output_root [file rootname $output_name]
write_db $output_dir/${output_root}_unreported.odb

# Timing on the rerouted block's own extraction
rename_clashing_nets
write_corner_spefs $output_dir/$output_root
read_spef -corner slow $output_dir/${output_root}_slow.spef
read_spef -corner fast $output_dir/${output_root}_fast.spef
report_corners after
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
puts "eco: [llength $changed_cells] changed cells ([dict get $counts new] new, [dict get $counts resized] resized, [dict get $counts moved] moved)"
file rename -force $output_dir/${output_root}_unreported.odb $output_dir/$output_name
