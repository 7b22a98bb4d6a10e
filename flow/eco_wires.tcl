# Wires of the change onto the edited database: each changed net's wire is
# written again from the spliced list (scripts/eco_wires.py), element by
# element, and every other wire stays as the base database left it.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] route_check.tcl]

set output_dir [file normalize [stage_env PDAF_OUT_DIR build/change/flow]]
set change_dir $output_dir/change
load_stage $change_dir/edit.odb slow
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco wires: no net $name"
  }
  return $net
}

proc via_master {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  error "eco wires: no via $name"
}

# Spliced wires
set channel [open $change_dir/wires.txt]
set wires [dict create]
set name ""
while {[gets $channel line] >= 0} {
  if {[string match "NET *" $line]} {
    set name [string range $line 4 end]
    dict set wires $name {}
  } elseif {$line ne ""} {
    dict lappend wires $name [lrange $line 1 end]
  }
}
close $channel

set encoder [odb::dbWireEncoder]
set written 0
dict for {name elements} $wires {
  set net [find_net $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $elements] == 0} {
    $net setDoNotTouch $kept
    continue
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach element $elements {
    set kind [lindex $element 0]
    set layer [$tech findLayer [lindex $element 1]]
    switch $kind {
      SEG {
        lassign $element - - x1 y1 x2 y2 ext1 ext2
        $encoder newPath $layer ROUTED
        if {$ext1 eq "-"} {
          $encoder addPoint $x1 $y1
        } else {
          $encoder addPoint $x1 $y1 $ext1
        }
        if {$ext2 eq "-"} {
          $encoder addPoint $x2 $y2
        } else {
          $encoder addPoint $x2 $y2 $ext2
        }
      }
      VIA {
        lassign $element - - x y via_name
        lassign [via_master $via_name] type via
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        if {$type eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      RECT {
        lassign $element - - x y a b c d
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $a $b $c $d
      }
      default {
        error "eco wires: element $element"
      }
    }
  }
  $encoder end
  $net setDoNotTouch $kept
  incr written
}
puts "eco wires: $written wires written, [expr {[dict size $wires] - $written}] nets left with none"

# Every changed net reaches all its pins
set opens {}
dict for {name elements} $wires {
  set net [find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set unreached [unreached_pins $net]
  if {[llength $unreached] > 0} {
    lappend opens "$name ([join $unreached {, }])"
  }
}
set antennas [check_antennas -report_file $output_dir/reports/change_antenna.rpt]
puts "eco wires: [llength $opens] open nets, $antennas antenna violations"
foreach open $opens {
  puts "eco wires: open $open"
}
if {[llength $opens] > 0} {
  puts "eco wires: FAIL open nets"
  exit 1
}

# The router's own checker on the changed area, as sign-off runs it. A
# violation of a changed net becomes a blockage for the next routing round.
set xs {}
set ys {}
dict for {name elements} $wires {
  foreach iterm [[find_net $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin 20000
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set round [stage_env PDAF_CHANGE_ROUND 1]
drt::check_drc -box $area -output_file $output_dir/reports/change_drc_$round.rpt -marker_name change
set channel [open $output_dir/reports/change_drc_$round.rpt]
set report [read $channel]
close $channel
set found [regexp -all -inline \
  {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
set changed {}
set other 0
set blocks {}
foreach {- type sources x0 y0 x1 y1 layer} $found {
  # split, not list, so that escaped bus brackets stay as the database has them
  set nets [lmap source [split [string trim $sources] " "] {string map {net: ""} $source}]
  set ours [lmap net $nets {expr {[dict exists $wires $net] ? $net : [continue]}}]
  if {[llength $ours] == 0} {
    incr other
    continue
  }
  lappend changed "$type on $layer at ($x0, $y0): [join $nets {, }]"
  set grow 0.3
  lappend blocks [format "%s %d %d %d %d" $layer [expr {round(($x0 - $grow) * 1000)}] \
    [expr {round(($y0 - $grow) * 1000)}] [expr {round(($x1 + $grow) * 1000)}] [expr {round(($y1 + $grow) * 1000)}]]
}
set markers [[$block findMarkerCategory change] getMarkerCount]
if {[llength $changed] + $other != $markers} {
  puts "eco wires: FAIL read [expr {[llength $changed] + $other}] of $markers violations in the checker's report"
  exit 1
}
puts "eco wires: round $round, [llength $changed] violations on changed nets, $other of unchanged nets alone in the area (their wires are the base's)"
foreach line $changed {
  puts "eco wires: violation $line"
}
if {[llength $changed] > 0} {
  set channel [open $change_dir/blocks.txt a]
  puts $channel [join $blocks "\n"]
  close $channel
  puts "eco wires: [llength $blocks] blockages for the next round"
  exit 3
}
write_db $output_dir/11_change.odb
