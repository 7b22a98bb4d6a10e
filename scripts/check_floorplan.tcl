# Holds a placed database and the flow settings to the floorplan and scan targets
source $::env(FLOW_DIR)/common.tcl
set odb $::env(CHECK_ODB)
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}

proc grow {box amount} {
  lassign $box xl yl xh yh
  return [list [expr {$xl - $amount}] [expr {$yl - $amount}] [expr {$xh + $amount}] [expr {$yh + $amount}]]
}

read_libraries
read_db $odb
read_constraints
set block [ord::get_db_block]
set core [corners [$block getCoreArea]]
lassign $core core_xl core_yl core_xh core_yh
lassign [corners [$block getDieArea]] die_xl die_yl die_xh die_yh
set um [$block getDbUnitsPerMicron]

# utilisation: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_xh - $core_xl) * ($core_yh - $core_yl) / $um / $um}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend notes [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target %.0f%%, bound %.0f%%)" \
  $utilisation $cell_area $macro_area $core_area $utilisation_target $utilisation_bound]
if {$utilisation > $utilisation_bound} {
  fail [format "utilisation %.1f%% is above %.0f%%" $utilisation $utilisation_bound]
}

# macro orientations and edges
set halo [expr {round($macro_halo * $um)}]
set planned {}
foreach {wrapper orientation edge} $macro_rows {
  set inst [find_macro $wrapper]
  dict set planned [$inst getName] 1
  lassign [corners [$inst getBBox]] xl yl xh yh
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$wrapper has orientation [$inst getOrient], not R0 or MX"
  } elseif {[$inst getOrient] ne $orientation} {
    fail "$wrapper has orientation [$inst getOrient], planned $orientation"
  }
  switch $edge {
    north {set on_edge [expr {$yh == $core_yh}]}
    south {set on_edge [expr {$yl == $core_yl}]}
    west {set on_edge [expr {$xl == $core_xl}]}
  }
  if {!$on_edge} {
    fail "$wrapper is off the $edge edge of the core"
  }
}
foreach inst [macros] {
  if {![dict exists $planned [$inst getName]]} {
    fail "[$inst getName] is not in the plan"
  }
}

# keep-outs: a blockage and no rows within the halo of each macro
set blockages [lmap blockage [$block getBlockages] {corners [$blockage getBBox]}]
set rows [lmap row [$block getRows] {corners [$row getBBox]}]
foreach inst [macros] {
  set keep_out [grow [corners [$inst getBBox]] $halo]
  lassign $keep_out kxl kyl kxh kyh
  set covered 0
  foreach box $blockages {
    lassign $box bxl byl bxh byh
    if {$bxl <= $kxl && $byl <= $kyl && $bxh >= $kxh && $byh >= $kyh} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no placement blockage over its halo"
  }
  foreach box $rows {
    if {[overlap $box $keep_out]} {
      fail "a row enters the halo of [$inst getName]"
      break
    }
  }
}

# Cells are held to the halos only once legalised, because global placement
# lets them overlap the blockages.
set row_ys {}
foreach box $rows {
  dict set row_ys [lindex $box 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst [macros] {
    set keep_out [grow [corners [$inst getBBox]] $halo]
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [overlap [corners [$cell getBBox]] $keep_out]} {
        fail "[$cell getName] lies within the halo of [$inst getName]"
      }
    }
  }
} else {
  lappend notes "cells not legalised: halos held by blockages and rows only"
}

# pin sides
set centre_xl [expr {($die_xl + $die_xh) / 2 - round($south_gap * $um / 2)}]
set centre_xh [expr {($die_xl + $die_xh) / 2 + round($south_gap * $um / 2)}]
set sides {}
foreach side {west east south} {
  foreach pattern [set pins_$side] {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "pin pattern $pattern matches no port"
    }
    foreach port $ports {
      dict set sides [get_name $port] $side
    }
  }
}
foreach pattern $pins_centre {
  foreach port [get_ports -quiet $pattern] {
    dict set sides [get_name $port] centre
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $sides $name]} {
    fail "port $name has no side in the settings"
    continue
  }
  set side [dict get $sides $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [corners $box] xl yl xh yh
      set layer [[$box getTechLayer] getName]
      switch $side {
        west {set ok [expr {$xl == $die_xl && $layer eq $pin_layer_horizontal}]}
        east {set ok [expr {$xh == $die_xh && $layer eq $pin_layer_horizontal}]}
        south {set ok [expr {$yl == $die_yl && $layer eq $pin_layer_vertical}]}
        centre {set ok [expr {$yl == $die_yl && $layer eq $pin_layer_vertical && $xl >= $centre_xl && $xh <= $centre_xh}]}
      }
      if {!$ok} {
        fail "port $name is not on the $side side ($layer at [expr {$xl / $um}] [expr {$yl / $um}])"
      }
    }
  }
}

# routing layers
set tech [ord::get_db_tech]
set top_allowed [[$tech findLayer [lindex $route_allowed_layers 1]] getRoutingLevel]
set bottom_allowed [[$tech findLayer [lindex $route_allowed_layers 0]] getRoutingLevel]
foreach {kind layers} [list signal $route_signal_layers clock $route_clock_layers] {
  foreach layer $layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $bottom_allowed || $level > $top_allowed} {
      fail "$kind routing reaches $layer"
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && $max_layer > $top_allowed} {
  fail "the block's highest routing layer is level $max_layer"
}
set forbidden {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_allowed} {
    dict set forbidden [$layer getName] 1
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [dict exists $forbidden [[$box getTechLayer] getName]]} {
        fail "supply net [$net getName] has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  # routed wires, read through the wire decoder since a dbWire has no box list
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [dict exists $forbidden [$layer getName]]} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[dict exists $forbidden [[$box getTechLayer] getName]]} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan chains: traced from each scan input, through buffers, to its scan output
set domain_of {}
foreach clock $scan_chain_order {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [get_name $cell]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name $clock
    }
  }
}
# Scan flops, the spares apart: a spare scan flop stays off the chains with its
# scan enable tied low. One named as a spare but wired otherwise must be on a
# chain like any other.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]] && [tied_low [$inst findITerm SCE]]} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
if {$spare_flops > 0} {
  lappend notes "$spare_flops spare scan flops off the chains, scan enable tied low"
}

# the scan inputs and output ports that a net reaches through buffers
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" \
          && [regexp {^sg13g2_(buf|dlygate|dlyb)[a-z0-9_]*$} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $flops $ports]
}

# A synchroniser's first stage takes its D from a port, a tie cell or another
# domain's flop, through buffers and inverters.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    set name [string map {\\ ""} [$source getName]]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[dict exists $::domain_of $name]} {
      return [expr {[dict get $::domain_of $name] ne $domain}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set total [expr {[llength $scan_chains] == 0 ? 0 : [tcl::mathop::+ {*}[dict values $scan_chains]]}]
set chains_of {}
for {set index 0} {$index < $total} {incr index} {
  set port_in [$block findBTerm "$scan_in\[$index\]"]
  if {$port_in eq "NULL"} {
    fail "no port $scan_in\[$index\]"
    continue
  }
  set net [$port_in getNet]
  set domain ""
  set length 0
  set last ""
  while {1} {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] > 1} {
      fail "chain $index forks after [expr {$last eq "" ? "its scan input" : [$last getName]}]"
      break
    }
    if {[llength $flops] == 0} {
      if {"$scan_out\[$index\]" ni $ports} {
        fail "chain $index breaks after [expr {$last eq "" ? "its scan input" : [$last getName]}]"
      }
      break
    }
    set object [lindex $flops 0]
    set name [$object getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $index passes $name a second time"
      break
    }
    dict set scan_flops $name 1
    set flop_domain [dict get $domain_of [string map {\\ ""} $name]]
    if {$domain eq ""} {
      set domain $flop_domain
    } elseif {$flop_domain ne $domain} {
      fail "chain $index crosses from $domain to $flop_domain at $name"
    }
    incr length
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  if {$last ne "" && [first_stage $last $domain]} {
    fail "chain $index ends on the synchroniser stage [$last getName]"
  }
  dict lappend chains_of $domain $length
  lappend notes "chain $index: $domain, $length flops"
}
dict for {name seen} $scan_flops {
  if {!$seen} {
    fail "scan flop $name is on no chain"
  }
}
foreach {domain count} $scan_chains {
  set lengths [expr {[dict exists $chains_of $domain] ? [dict get $chains_of $domain] : {}}]
  if {[llength $lengths] != $count} {
    fail "$domain has [llength $lengths] chains, planned $count"
  } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "$domain chains are unbalanced: $lengths"
  }
}

# verdict
set report [open $build/reports/check_floorplan.rpt w]
foreach line [concat $notes $failures] {
  puts $report $line
}
close $report
foreach note $notes {
  puts $note
}
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAILED on [file tail $odb] ([llength $failures] findings)"
  foreach failure [lrange $failures 0 30] {
    puts "  $failure"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED on [file tail $odb]"
