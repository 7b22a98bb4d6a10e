# Spare cell groups after global placement, spread by region

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spare_regions.tcl
load_stage 5_global_place.odb
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# logic cells by region
set places [spare_cell_regions]
set total 0
foreach region [spare_region_names] {
  set count($region) [expr {[dict exists $places $region] ? [llength [dict get $places $region]] / 2 : 0}]
  incr total $count($region)
}
set unplaced [expr {[dict exists $places none] ? [llength [dict get $places none]] / 2 : 0}]
puts "spares: $total logic cells in regions, $unplaced reached by no named cell"

# cell counts in bins of spare_bin um
proc bin_cells {coordinates} {
  set bins [dict create]
  foreach {x y} $coordinates {
    set key [list [expr {int($x / $::spare_bin)}] [expr {int($y / $::spare_bin)}]]
    dict incr bins $key
  }
  set list {}
  dict for {key weight} $bins {
    lassign $key column row
    lappend list [list [expr {($column + 0.5) * $::spare_bin}] [expr {($row + 0.5) * $::spare_bin}] $weight]
  }
  return $list
}

# Sites by weighted k-means on the bins, started from spread points, each moved
# at the end to the bin of its cluster nearest its mean so that it sits in logic.
proc group_sites {bins count} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0
  foreach bin $bins {
    lassign $bin x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    incr sum_weight $weight
  }
  set mean_x [expr {$sum_x / $sum_weight}]
  set mean_y [expr {$sum_y / $sum_weight}]
  set best ""
  foreach bin $bins {
    set distance [spare_distance [lindex $bin 0] [lindex $bin 1] $mean_x $mean_y]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $bin]
    }
  }
  set sites [list [nearest_placeable $bins {*}[lrange [lindex $best 1] 0 1]]]
  while {[llength $sites] < $count} {
    set farthest ""
    foreach bin $bins {
      lassign $bin x y
      set nearest ""
      foreach site $sites {
        set distance [spare_distance $x $y {*}$site]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {($farthest eq "" || $nearest > [lindex $farthest 0]) && [placeable $x $y]} {
        set farthest [list $nearest $x $y]
      }
    }
    lappend sites [lrange $farthest 1 2]
  }

  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat [llength $sites] {}]
    foreach bin $bins {
      lassign $bin x y
      set chosen 0
      set nearest ""
      set index 0
      foreach site $sites {
        lassign $site site_x site_y
        set distance [expr {($x - $site_x) ** 2 + ($y - $site_y) ** 2}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set chosen $index
        }
        incr index
      }
      lset members $chosen [concat [lindex $members $chosen] [list $bin]]
    }
    set moved {}
    foreach site $sites group $members {
      if {[llength $group] == 0} {
        lappend moved $site
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0
      foreach bin $group {
        lassign $bin x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr sum_weight $weight
      }
      lappend moved [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
    }
    set sites $moved
  }

  set snapped {}
  foreach site $sites group $members {
    if {![catch {nearest_placeable $group {*}$site} place]} {
      lappend snapped $place
    } else {
      lappend snapped [nearest_placeable $bins {*}$site]
    }
  }
  return $snapped
}

# group make-up and width
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

set kinds {}
foreach {master number} $spare_mix {
  for {set copy 0} {$copy < $number} {incr copy} {
    lappend kinds $master
  }
}
set group_width 0.0
foreach master [concat $kinds sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tiehi] {
  set group_width [expr {$group_width + [[master_of $master] getWidth] / double($units_per_um)}]
}

# Row spans by bin row. A site must lie on a row that holds the whole group, or
# the group lands on the next free row, which can be across a macro.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $units_per_um / $spare_bin)}]
  dict lappend row_spans $key [list [expr {[$box xMin] / double($units_per_um)}] [expr {[$box xMax] / double($units_per_um)}]]
}

proc placeable {x y} {
  set key [expr {int($y / $::spare_bin)}]
  if {![dict exists $::row_spans $key]} {
    return 0
  }
  foreach span [dict get $::row_spans $key] {
    lassign $span low high
    if {$x - $::group_width / 2 >= $low && $x + $::group_width / 2 <= $high} {
      return 1
    }
  }
  return 0
}

proc nearest_placeable {bins x y} {
  set best ""
  foreach bin $bins {
    lassign $bin bin_x bin_y
    if {![placeable $bin_x $bin_y]} {
      continue
    }
    set distance [spare_distance $bin_x $bin_y $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $bin_x $bin_y]
    }
  }
  if {$best eq ""} {
    error "spares: no placeable bin near $x $y"
  }
  return [lrange $best 1 2]
}

# groups in proportion to each region's cells
set sites {}
foreach region [spare_region_names] {
  if {$count($region) == 0} {
    error "spares: region $region has no logic cell"
  }
  set groups [expr {max(1, round(double($spare_groups) * $count($region) / $total))}]
  foreach site [group_sites [bin_cells [dict get $places $region]] $groups] {
    lappend sites [list $region {*}$site]
  }
  puts [format "spares: %-18s %6d cells, %2d groups" $region $count($region) $groups]
}

# Groups where a cell would lie beyond reach, leaving room for the bin and for
# legalisation. The signal ports count as logic: the resize stage puts a buffer
# beside each of them after this stage, so a port's corner of the core needs a
# group too.
set all_cells {}
dict for {region coordinates} $places {
  lappend all_cells {*}$coordinates
}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  lappend all_cells [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_um}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_um}]
  incr port_count
}
puts "spares: $port_count signal ports counted with the logic for reach"
set all_bins [bin_cells $all_cells]

# The placeable point nearest (x, y): on a bin row whose rows hold the group,
# with the group's centre moved inside the row's span.
proc nearest_site {x y} {
  set best ""
  dict for {key spans} $::row_spans {
    set site_y [expr {($key + 0.5) * $::spare_bin}]
    foreach span $spans {
      lassign $span low high
      if {$high - $low < $::group_width} {
        continue
      }
      set site_x [expr {min(max($x, $low + $::group_width / 2), $high - $::group_width / 2)}]
      set distance [spare_distance $site_x $site_y $x $y]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $site_x $site_y]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no row holds a group"
  }
  return $best
}

# Of the placeable points within spare_spread of the planning reach of (x, y), the
# one farthest from every group so far, nearest (x, y) among equals. Taking the
# nearest point alone put four groups of release 1.1 within 60 um of each other,
# each just reaching a bin across a macro; taking any point within the whole
# reach put a group at its edge, and the cells that placement moved afterwards
# lay 258 um from it in signoff_rebuild_9.
proc reach_site {x y sites} {
  set best ""
  set spread [expr {$::spare_spread * $::planning_reach}]
  dict for {key spans} $::row_spans {
    set site_y [expr {($key + 0.5) * $::spare_bin}]
    set left_over [expr {$spread - abs($site_y - $y)}]
    if {$left_over < 0} {
      continue
    }
    foreach span $spans {
      lassign $span low high
      set from [expr {max($low + $::group_width / 2, $x - $left_over)}]
      set to [expr {min($high - $::group_width / 2, $x + $left_over)}]
      if {$from > $to} {
        continue
      }
      set steps [expr {int(($to - $from) / $::spare_bin)}]
      for {set step 0} {$step <= $steps + 1} {incr step} {
        set site_x [expr {min($from + $step * $::spare_bin, $to)}]
        set apart ""
        foreach site $sites {
          set distance [spare_distance $site_x $site_y {*}[lrange $site 1 2]]
          if {$apart eq "" || $distance < $apart} {
            set apart $distance
          }
        }
        set offset [spare_distance $site_x $site_y $x $y]
        if {$best eq "" || $apart > [lindex $best 0] + 1e-6 ||
            (abs($apart - [lindex $best 0]) <= 1e-6 && $offset < [lindex $best 1])} {
          set best [list $apart $offset $site_x $site_y]
        }
      }
    }
  }
  if {$best eq ""} {
    return [nearest_site $x $y]
  }
  return [lrange $best 1 3]
}

# Each round serves the farthest bin by a group within reach of it, less the margin
# for later stages. A bin between macros that no placeable point reaches within
# that is served from the nearest point and leaves the loop, and one that no point
# reaches within the reach itself is dropped with a warning, and the spares check
# then reports its cells, so the loop ends.
set hard_reach [expr {$spare_reach - $spare_bin}]
set planning_reach [expr {$hard_reach - $spare_reach_margin}]
set added 0
while 1 {
  set farthest ""
  foreach bin $all_bins {
    lassign $bin x y
    set nearest ""
    foreach site $sites {
      set distance [spare_distance $x $y {*}[lrange $site 1 2]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$farthest eq "" || $nearest > [lindex $farthest 0]} {
      set farthest [list $nearest $x $y]
    }
  }
  puts [format "spares: farthest logic bin %.0f um from a group" [lindex $farthest 0]]
  if {[lindex $farthest 0] <= $planning_reach} {
    break
  }
  lassign [reach_site {*}[lrange $farthest 1 2] $sites] offset site_x site_y
  if {$offset > $planning_reach} {
    set all_bins [lsearch -all -inline -not -exact $all_bins \
      [lsearch -inline -glob $all_bins "[lindex $farthest 1] [lindex $farthest 2] *"]]
    if {$offset > $hard_reach} {
      puts [format "spares: WARNING: no row within %.0f um of the bin at (%.0f, %.0f) um" \
        $hard_reach {*}[lrange $farthest 1 2]]
      continue
    }
    if {[lindex $farthest 0] <= $offset + 1e-6} {
      puts [format "spares: the bin at (%.0f, %.0f) um keeps its group at %.0f um, the nearest row" \
        {*}[lrange $farthest 1 2] [lindex $farthest 0]]
      continue
    }
    puts [format "spares: the bin at (%.0f, %.0f) um is served from %.0f um, the nearest row" \
      {*}[lrange $farthest 1 2] $offset]
  }
  set region_here ""
  set nearest ""
  foreach region [spare_region_names] {
    foreach {x y} [dict get $places $region] {
      set distance [spare_distance $x $y $site_x $site_y]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set region_here $region
      }
    }
  }
  lappend sites [list $region_here $site_x $site_y]
  incr added
  puts [format "spares: group added in %s at (%.0f, %.0f) um for reach" $region_here $site_x $site_y]
}
puts "spares: $added groups added for reach"

# The nearest row that can hold the group, and the group's left edge in it
proc row_place {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs([$box yMin] - $y) + abs($left + $width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $left]
    }
  }
  if {$best eq ""} {
    error "spares: no row holds [expr {$width / 1000.0}] um near $x $y"
  }
  return [lrange $best 1 2]
}

set created 0
set kept {}
set index 0
foreach site [lsort -index 0 $sites] {
  lassign $site region x y
  set group [format "%sg%02d_%s" $spare_prefix $index $region]
  incr index

  set cells {}
  set low_pins {}
  set high_pins {}
  foreach master $kinds {
    set inst [odb::dbInst_create $block [master_of $master] ${group}_[llength $cells]]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }

  # ties, each within the fanout limit
  set ties {}
  foreach {kind pins output} [list tielo $low_pins L_LO tiehi $high_pins L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block [master_of sg13g2_$kind] ${group}_${kind}_[llength $ties]]
      set net [odb::dbNet_create $block [$tie getName]_net]
      $net setSigType SIGNAL
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
  }

  set members [concat $ties $cells]
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [row_place [expr {int($x * $units_per_um)}] [expr {int($y * $units_per_um)}] $width] row left
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set left [expr {$origin_x + (($left - $origin_x) / $site_width) * $site_width}]
  set row_y [[$row getBBox] yMin]
  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend kept $inst
    }
  }
  incr created [llength $members]
  puts [format "spares: %s at (%.0f, %.0f) um, %d cells" $group $x $y [llength $members]]
}
puts [format "spares: %d cells in %d groups, %.2f%% of %d logic cells" $created $index \
  [expr {100.0 * $created / ($total + $unplaced)}] [expr {$total + $unplaced}]]

# Supplies first, since global_connect skips dont_touch cells (ODB-0383). A
# dont_touch flop stops the clock tree builder (ODB-0370), so only the gates and
# ties are kept from repair and buffer removal.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
write_db $build/5_1_spares.odb
