# Spare groups of a placed database: make-up, ties, used spares, spread by region
# and reach

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/spares.tcl
source $root/flow/spare_regions.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
if {[info exists ::env(PDAF_SPARES_MUTATE)] && $::env(PDAF_SPARES_MUTATE) ne ""} {
  puts "spares check: database changed by $::env(PDAF_SPARES_MUTATE)"
  source $::env(PDAF_SPARES_MUTATE)
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# spare cells by group
set region_pattern [join [spare_region_names] |]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  if {![regexp "^${spare_prefix}(g\\d+_($region_pattern))_(.+)\$" $name -> group region member]} {
    fail "spare $name names no group and region"
    continue
  }
  dict lappend groups $group $inst
}
if {[dict size $groups] == 0} {
  fail "no cell named $spare_prefix*"
}

set expected [dict create]
set lows 0
foreach {master number} $spare_mix {
  dict set expected $master $number
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc port_driven {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set spare_count 0
set tie_nets 0
set group_sites [dict create]
dict for {group members} $groups {
  regexp "^g\\d+_($region_pattern)\$" $group -> region
  set found [dict create]
  set xs {}
  set ys {}

  # A change uses a spare gate by putting its output on a net. It lifts the
  # gate's dont_touch and may take every pin off a tie.
  set gates 0
  set used {}
  foreach inst $members {
    if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used $inst
        break
      }
    }
  }

  foreach inst $members {
    set master [[$inst getMaster] getName]
    set spare_used [expr {$inst in $used}]
    dict incr found $master
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_um}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_um}]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
      fail "$group: [$inst getName] is not placed"
    }
    set tie [regexp {^sg13g2_tie(lo|hi)$} $master -> level]
    if {[regexp {_(tie(lo|hi))_\d+$} [$inst getName] -> named] && $master ne "sg13g2_$named"} {
      fail "$group: [$inst getName] is a $master"
    }

    # Spare flops stay touchable, since a dont_touch flop stops the clock tree
    # builder.
    if {![string match sg13g2_*df* $master] && !$spare_used && ![$inst isDoNotTouch]} {
      fail "$group: [$inst getName] ($master) is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || ![$net isSpecial]} {
          fail "$group: [$inst getName]/$pin is not on a supply net"
        }
        continue
      }
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {$tie && [$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          if {[llength $used] == 0} {
            fail "$group: [$inst getName] drives nothing"
          }
          continue
        }
        incr tie_nets
        if {![$net isDoNotTouch]} {
          fail "$group: tie net [$net getName] is not dont_touch"
        }
        if {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
          fail "$group: [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        continue
      }
      if {$spare_used} {
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            fail "$group: used [$inst getName]/$pin is not connected"
          } elseif {[driver_master $net] eq "" && ![port_driven $net]} {
            fail "$group: used [$inst getName]/$pin is on [$net getName], which has no driver"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          set loads 0
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              incr loads
            }
          }
          foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
              incr loads
            }
          }
          if {$loads == 0} {
            fail "$group: used [$inst getName]/$pin drives [$net getName], which has no load"
          }
          puts "$group: [$inst getName] ($master) used, $pin on [$net getName]"
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        set want [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        if {$net eq "NULL" || [driver_master $net] ne $want} {
          fail "$group: [$inst getName]/$pin is not tied by $want"
        }
      }
    }
  }
  dict for {master number} $expected {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $number} {
      fail "$group: $have $master, not $number"
    }
  }
  dict for {master number} $found {
    if {![dict exists $expected $master] && ![regexp {^sg13g2_tie(lo|hi)$} $master]} {
      fail "$group: unexpected $master"
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spread 0.0
  foreach cell_x $xs cell_y $ys {
    set spread [expr {max($spread, [spare_distance $cell_x $cell_y $x $y])}]
  }
  if {$spread > 100.0} {
    fail [format "%s: cells lie up to %.0f um from the group's centre" $group $spread]
  }
  dict set group_sites $group [list $region $x $y [llength $members] [llength $used] [expr {$gates - [llength $used]}]]
  incr spare_count [llength $members]
}
puts "spares: $tie_nets tie nets checked for dont_touch"
if {$tie_nets == 0} {
  fail "no tie net found"
}

# groups and spares by region, against the region's share of the logic cells
set places [spare_cell_regions]
set logic_total 0
dict for {region coordinates} $places {
  incr logic_total [expr {[llength $coordinates] / 2}]
}
set region_total [expr {$logic_total - ([dict exists $places none] ? [llength [dict get $places none]] / 2 : 0)}]
puts [format "%-18s %7s %6s %7s %7s %8s %5s %5s" region cells share groups spares expected used left]
set due_total 0
set used_total 0
set left_total 0
foreach region [spare_region_names] {
  set cells [expr {[dict exists $places $region] ? [llength [dict get $places $region]] / 2 : 0}]
  set region_groups 0
  set region_spares 0
  set region_used 0
  set region_left 0
  dict for {group site} $group_sites {
    if {[lindex $site 0] eq $region} {
      incr region_groups
      incr region_spares [lindex $site 3]
      incr region_used [lindex $site 4]
      incr region_left [lindex $site 5]
    }
  }
  set share [expr {double($cells) / $region_total}]
  set due [expr {max(1, round($spare_groups * $share))}]
  puts [format "%-18s %7d %5.1f%% %7d %7d %8d %5d %5d" $region $cells [expr {100 * $share}] $region_groups $region_spares $due $region_used $region_left]
  if {$region_groups < $due} {
    fail "$region has $region_groups groups for its share of $due"
  }
  incr due_total $due
  incr used_total $region_used
  incr left_total $region_left
}
puts [format "%-18s %7d %5.1f%% %7d %7d %8d %5d %5d" total $region_total 100.0 [dict size $group_sites] $spare_count $due_total $used_total $left_total]
set percent [expr {100.0 * $spare_count / $logic_total}]
puts [format "spares: %d cells in %d groups, %.2f%% of %d logic cells" $spare_count [dict size $groups] $percent $logic_total]
if {$percent < 1.5 || $percent > 3.0} {
  fail [format "spares are %.2f%% of the logic cells, outside 1.5%% to 3%%" $percent]
}

# the logic cell farthest from its nearest group
set farthest {-1 0 0}
dict for {region coordinates} $places {
  foreach {x y} $coordinates {
    set nearest ""
    dict for {group site} $group_sites {
      set distance [spare_distance $x $y {*}[lrange $site 1 2]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > [lindex $farthest 0]} {
      set farthest [list $nearest $x $y]
    }
  }
}
lassign $farthest distance x y
puts [format "spares: farthest logic cell at (%.0f, %.0f) um, %.0f um from a group (Manhattan), limit %.0f" $x $y $distance $spare_reach]
if {$distance > $spare_reach} {
  fail [format "a logic cell lies %.0f um from the nearest spare group" $distance]
}

if {[llength $failures] > 0} {
  puts "SPARES CHECK FAILED: [llength $failures] findings"
  exit 1
}
puts "SPARES CHECK PASSED"
