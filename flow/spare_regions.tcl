# Region of every logic cell, for the spare groups and their check

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match $::spare_prefix* [$inst getName]]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(tiehi|tielo|antennanp|fill_|decap_)} [$master getName]]}]
}

proc spare_region_of_unit {unit y} {
  foreach {region units} $::spare_regions {
    if {$unit in $units} {
      if {$region eq "accumulator"} {
        set core [[ord::get_db_block] getCoreArea]
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        return [expr {$y >= $middle ? "accumulator_north" : "accumulator_south"}]
      }
      return $region
    }
  }
  error "spare regions: unit $unit belongs to no region"
}

proc spare_region_names {} {
  set names {}
  foreach {region units} $::spare_regions {
    if {$region eq "accumulator"} {
      lappend names accumulator_north accumulator_south
    } else {
      lappend names $region
    }
  }
  return $names
}

# Registers and named cells keep their unit's name. Synthesis names the rest,
# so they take the unit of the nearest named cell across small nets.
proc spare_cell_units {} {
  set block [ord::get_db_block]
  set units [dict create]
  set queue {}
  set logic {}
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} {
      continue
    }
    lappend logic $inst
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
      dict set units [$inst getName] $unit
      lappend queue $inst
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit [dict get $units [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $::spare_region_fanout} {
        continue
      }
      foreach other $pins {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {![dict exists $units $name] && [spare_logic_cell $neighbour]} {
          dict set units $name $unit
          lappend queue $neighbour
        }
      }
    }
  }
  return [list $logic $units]
}

# {region {x y ...}} of every logic cell's centre in um; cells that no named cell
# reaches are listed under "none"
proc spare_cell_regions {} {
  lassign [spare_cell_units] logic units
  set units_per_um [[ord::get_db_block] getDbUnitsPerMicron]
  set places [dict create]
  foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_um}]
    set name [$inst getName]
    if {[dict exists $units $name]} {
      set region [spare_region_of_unit [dict get $units $name] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set region none
    }
    dict lappend places $region $x $y
  }
  return $places
}

proc spare_distance {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
