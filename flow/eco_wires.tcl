# Wires of the change onto the edited database: each changed net's wire is
# written again from the spliced list (scripts/eco_wires.py), element by
# element, and every other wire stays as release 1.1 left it.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] route_check.tcl]

set output_dir [file normalize [stage_env PDAF_OUT_DIR build/saturate/flow]]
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
write_db $output_dir/11_change.odb
