# Routing of a change's connections in a scratch session from the DEF. Every
# other net is held as special wiring, so the router sees it and can't move it.
# A net that gains a pin keeps its wire: the new pin goes onto a branch net whose
# other pin is a piece of the old wire, and scripts/eco_wires.py joins the two.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] settings change.tcl]

set change_dir [file normalize [stage_env PDAF_CHANGE_DIR build/change/flow/change]]
set layers [stage_env PDAF_CHANGE_LAYERS $change_route_layers]
set scratch_def $change_dir/scratch.def
set routed_def $change_dir/routed.def
set branch_prefix eco_branch__

# Scratch design from the DEF; the router crashed in a session read from the .odb
read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $::platform_dir/lef/sg13g2_stdcell.lef
foreach master $::sram_masters {
  read_lef $::sram_dir/lef/$master.lef
}
read_def $scratch_def
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  return $net
}

# Changed connections
set channel [open $change_dir/connections.tsv]
gets $channel
set route_nets [dict create]
set gained [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name change inst pin new
  if {$new} {
    dict set route_nets $name [find_net $name]
  } elseif {[string match spare_g*_tie*_net $name]} {
    # A tie net's trunk runs over the inputs it gives up, so it is routed again
    # among its remaining pins.
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set route_nets $name $net
  } elseif {$change eq "gained"} {
    dict lappend gained $name [list $inst $pin]
  }
}
close $channel

# Wire segments, vias left out, as {layer xmin ymin xmax ymax}
proc wire_segments {wire} {
  set segments {}
  lassign $::wire_walker iterator path path_shape
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# Every shape of a wire, vias as their metal boxes
proc wire_shapes_all {wire} {
  array set parent {}
  return [wire_pieces $wire parent]
}

# The middle of a segment at least 2 um long, clear of the wire's other shapes
# by the gap, takes the branch's pin. The held wire leaves the gap open on
# either side, so the pin touches no held shape.
set anchor_half 250
set anchor_gap 400
proc anchor_window {piece shapes} {
  lassign $piece layer x0 y0 x1 y1
  set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
  set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
  if {$length < 2000} {
    return ""
  }
  set reach [expr {$::anchor_half + $::anchor_gap + 200}]
  if {$horizontal} {
    set middle [expr {($x0 + $x1) / 2}]
    set window [list $layer [expr {$middle - $::anchor_half}] $y0 [expr {$middle + $::anchor_half}] $y1]
    set clear [list [expr {$middle - $reach}] $y0 [expr {$middle + $reach}] $y1]
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set window [list $layer $x0 [expr {$middle - $::anchor_half}] $x1 [expr {$middle + $::anchor_half}]]
    set clear [list $x0 [expr {$middle - $reach}] $x1 [expr {$middle + $reach}]]
  }
  foreach shape $shapes {
    if {$shape eq $piece || [lindex $shape 0] ne $layer} {
      continue
    }
    if {[boxes_touch [lrange $shape 1 4] $clear]} {
      return ""
    }
  }
  return $window
}

# Branch nets: the new pins, and the old wire's Metal2 or Metal3 piece nearest them
set anchors [dict create]
dict for {name pins} $gained {
  set net [find_net $name]
  set branch [odb::dbNet_create $block $branch_prefix$name]
  $branch setSigType SIGNAL
  set points {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $branch
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[$net getWire] eq "NULL"} {
    error "eco route: net $name gains a pin but has no wire"
  }
  set best ""
  set shapes [wire_shapes_all [$net getWire]]
  foreach piece [wire_segments [$net getWire]] {
    lassign $piece layer x0 y0 x1 y1
    if {$layer ni {Metal2 Metal3}} {
      continue
    }
    set window [anchor_window $piece $shapes]
    if {$window eq ""} {
      continue
    }
    foreach point $points {
      lassign $point x y
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $piece $window]
      }
    }
  }
  if {$best eq ""} {
    error "eco route: net $name has no Metal2 or Metal3 piece to branch from"
  }
  lassign [lindex $best 2] layer x0 y0 x1 y1
  set bterm [odb::dbBTerm_create $branch ${branch_prefix}pin_$name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict set anchors $name [list [lindex $best 1] [lindex $best 2]]
  dict set route_nets $branch_prefix$name $branch
  puts [format "eco route: %s branches from its %s piece at (%.2f, %.2f) um, %.1f um from its new pins" \
    $name $layer [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {[lindex $best 0] / 1000.0}]]
}

# The anchor segment's two ends, with the gaps left open
proc anchor_rest {piece window} {
  lassign $piece layer x0 y0 x1 y1
  lassign $window layer wx0 wy0 wx1 wy1
  set gap $::anchor_gap
  if {($x1 - $x0) >= ($y1 - $y0)} {
    return [list [list $x0 $y0 [expr {$wx0 - $gap}] $y1] [list [expr {$wx1 + $gap}] $y0 $x1 $y1]]
  }
  return [list [list $x0 $y0 $x1 [expr {$wy0 - $gap}]] [list $x0 [expr {$wy1 + $gap}] $x1 $y1]]
}

# Held nets become special, their wires special wires of the same shapes. The
# piece that anchors a branch is left out, since the branch's pin covers it.
set tech [ord::get_db_tech]
set held 0
foreach net [$block getNets] {
  if {[dict exists $route_nets [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set anchor [expr {[dict exists $anchors [$net getName]] ? [dict get $anchors [$net getName]] : ""}]
    set swire [odb::dbSWire_create $net ROUTED]
    lassign $::wire_walker iterator path path_shape
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          set layer [$shape getTechLayer]
          set box [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {$anchor ne "" && $box eq [lindex $anchor 0]} {
            foreach part [anchor_rest {*}$anchor] {
              odb::dbSBox_create $swire $layer {*}$part STRIPE
            }
            set anchor ""
            continue
          }
          odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}

# Patches of the held wires, which the path walk above leaves out
set channel [open $change_dir/patches.tsv]
set patches 0
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name layer x0 y0 x1 y1
  if {[dict exists $route_nets $name]} {
    continue
  }
  set net [find_net $name]
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  incr patches
}
close $channel
puts "eco route: $patches patches of held wires"
puts "eco route: $held nets held, [dict size $route_nets] to route: [lsort [dict keys $route_nets]]"

# Blockages where an earlier round's wires broke the checker's rules
set blockages 0
if {[file exists $change_dir/blocks.txt]} {
  set channel [open $change_dir/blocks.txt]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 5} {
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr blockages
    }
  }
  close $channel
}
puts "eco route: $blockages blockages from earlier rounds"

# Route
set_routing_layers -signal $layers
global_route -congestion_report_file $change_dir/congestion.rpt -verbose
detailed_route -droute_end_iter $change_route_iterations -output_drc $change_dir/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# A branch's wire may lie on or beside its own net's anchor segment, inside
# the gaps left open there. The splice puts the whole segment back, so those
# shapes merge with it; any other violation stands.
set channel [open $change_dir/route_drc.rpt]
set report [read $channel]
close $channel
set standing {}
set merged 0
foreach {- type first second x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: (\S+) ?(\S*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
  set nets [lsort [list [string map {net: ""} $first] [string map {net: ""} $second]]]
  set inside 0
  lassign $nets a b
  set name [expr {[string match $branch_prefix* $a] ? [string range $a [string length $branch_prefix] end] : \
    [string match $branch_prefix* $b] ? [string range $b [string length $branch_prefix] end] : ""}]
  if {$name ne "" && [lsearch -exact $nets $name] >= 0 && [dict exists $anchors $name]} {
    lassign [lindex [dict get $anchors $name] 0] piece_layer px0 py0 px1 py1
    set tolerance 300
    if {$piece_layer eq $layer && $x0 * 1000 >= $px0 - $tolerance && $x1 * 1000 <= $px1 + $tolerance \
        && $y0 * 1000 >= $py0 - $tolerance && $y1 * 1000 <= $py1 + $tolerance} {
      set inside 1
    }
  }
  if {$inside} {
    incr merged
  } else {
    lappend standing "$type: $nets at ($x0, $y0) on $layer"
  }
}
if {$merged + [llength $standing] != $violations} {
  puts "eco route: FAIL read [expr {$merged + [llength $standing]}] violations of $violations in the router's report"
  exit 1
}
puts "eco route: $violations router violations, $merged of them a branch on its own anchor segment"
set violations [llength $standing]
foreach line $standing {
  puts "eco route: violation $line"
}

set opens {}
dict for {name net} $route_nets {
  set unreached [unreached_pins $net]
  if {[llength $unreached] > 0} {
    lappend opens "$name ([join $unreached {, }])"
  }
}
write_def $routed_def
puts "eco route: $violations router violations, [llength $opens] open nets on $layers"
foreach open $opens {
  puts "eco route: open $open"
}
if {$violations > 0 || [llength $opens] > 0} {
  puts "eco route: FAIL on $layers"
  exit 1
}
