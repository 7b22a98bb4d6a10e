# Reset trees from each domain's synchroniser, sourced by the resize stage

set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set reset_tree_start [clock milliseconds]

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_buffer {inst} {
  set output [reset_output $inst]
  return [expr {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
    && $output ne "NULL" && [$output getNet] ne "NULL"}]
}

# The pins that a net reaches through buffers, and those buffers
proc reset_cone {net} {
  set buffers {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[reset_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[reset_output $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc reset_pin_count {iterms} {
  set count 0
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  return $count
}

# Items are {x y object}. Each cut is across the longer side of the set and
# gives both halves their share of the parts that the limit needs.
proc reset_bisect {items limit} {
  return [reset_split $items [expr {([llength $items] + $limit - 1) / $limit}]]
}

proc reset_split {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  lassign [reset_box $items] x_low y_low x_high y_high
  set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $items]) * $low_parts / $parts))}]
  return [concat [reset_split [lrange $sorted 0 $cut-1] $low_parts] \
    [reset_split [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

proc reset_box {items} {
  set x_low [lindex $items 0 0]
  set x_high $x_low
  set y_low [lindex $items 0 1]
  set y_high $y_low
  foreach item $items {
    lassign $item x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  return [list $x_low $y_low $x_high $y_high]
}

proc reset_centre {items} {
  lassign [reset_box $items] x_low y_low x_high y_high
  return [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}

proc reset_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Row segments. The rows are cut around the macros and their blockages, so the
# nearest site of a segment is never over a macro.
set reset_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend reset_rows [list [$box xMin] [$box xMax] [$box yMin] [expr {[$box yMin] + [$box dy] / 2}] \
    [[$row getSite] getWidth] [$row getOrient]]
}

proc reset_site {x y width} {
  set best ""
  foreach row $::reset_rows {
    lassign $row x_low x_high y_low y_centre site orient
    set row_x [expr {min(max($x - $width / 2, $x_low), $x_high - $width)}]
    set row_x [expr {$x_low + ($row_x - $x_low) / $site * $site}]
    set distance [expr {abs($row_x + $width / 2 - $x) + abs($y_centre - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $y_low $orient]
    }
  }
  return [lrange $best 1 3]
}

proc reset_tree_buffer {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "reset tree: no cell $cell"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign [reset_site $x $y [$master getWidth]] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  return $inst
}

foreach {domain synchroniser} $reset_tree_synchronisers {
  # Reset net: of the synchroniser's flops and the cells they drive, the output
  # that reaches the most RESET_B pins through buffers
  set root ""
  foreach inst [$block getInsts] {
    if {![string match "${synchroniser}.*" [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
      continue
    }
    set candidates [list $inst]
    foreach iterm [[[reset_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
    foreach candidate $candidates {
      set output [reset_output $candidate]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set count [reset_pin_count [lindex [reset_cone [$output getNet]] 1]]
      if {$root eq "" || $count > [lindex $root 0]} {
        set root [list $count $candidate]
      }
    }
  }
  if {$root eq "" || [lindex $root 0] == 0} {
    error "reset tree: no reset net behind $synchroniser"
  }
  set driver [lindex $root 1]
  set reset_net [[reset_output $driver] getNet]

  # The placement's buffers come out. Every pin that they drove, RESET_B or
  # not, becomes a sink of the tree, so the driver keeps the root buffer alone.
  lassign [reset_cone $reset_net] buffers sinks
  set removed [dict create]
  foreach buffer $buffers {
    dict incr removed [[$buffer getMaster] getName]
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $reset_net
  }
  set nets {}
  foreach buffer $buffers {
    lappend nets [[reset_output $buffer] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Clusters, leaves first: the pins in groups of reset_tree_leaf_pins, then the
  # clusters below in groups of reset_tree_branch_fanout until the root's group
  set items {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if {!$found} {
      lassign [reset_location [$sink getInst]] x y
    }
    lappend items [list $x $y $sink]
  }
  set clusters [reset_bisect $items $reset_tree_leaf_pins]
  set levels [list $clusters]
  while {1} {
    set items {}
    set index 0
    foreach cluster $clusters {
      lappend items [list {*}[reset_centre $cluster] $index]
      incr index
    }
    if {[llength $items] <= $reset_tree_branch_fanout} {
      break
    }
    set clusters [reset_bisect $items $reset_tree_branch_fanout]
    set levels [linsert $levels 0 $clusters]
  }
  set levels [linsert $levels 0 [list $items]]

  # Buffers, leaves first. Level 1 is the root beside the driver.
  set depth [llength $levels]
  set driver_box [$driver getBBox]
  set driver_side [list [expr {[$driver_box xMax] + [$driver_box getDX] / 2}] \
    [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
  set counts {}
  set tree [dict create]
  for {set level $depth} {$level >= 1} {incr level -1} {
    set cell [expr {$level == $depth ? $reset_tree_leaf_cell :
      ($level == 1 ? $reset_tree_root_cell : $reset_tree_branch_cell)}]
    set inputs {}
    set index 0
    foreach cluster [lindex $levels $level-1] {
      set location [expr {$level == 1 ? $driver_side : [reset_centre $cluster]}]
      set inst [reset_tree_buffer reset_tree_${domain}_L${level}_${index} $cell {*}$location]
      set net [odb::dbNet_create $block reset_${domain}_L${level}_${index}]
      [reset_output $inst] connect $net
      set loads {}
      foreach item $cluster {
        set load [lindex $item 2]
        if {$level < $depth} {
          set load [lindex $below $load]
        }
        $load disconnect
        $load connect $net
        lappend loads $load
      }
      dict set tree [$inst getName] $loads
      lappend inputs [$inst findITerm A]
      incr index
    }
    set below $inputs
    set counts [linsert $counts 0 [llength $inputs]]
  }
  set root_buffer [[lindex $below 0] getInst]
  [lindex $below 0] connect $reset_net

  # longest path along the tree
  set longest 0
  set queue [list [list $root_buffer 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] inst length
    set queue [lrange $queue 1 end]
    set here [reset_location $inst]
    foreach load [dict get $tree [$inst getName]] {
      lassign [$load getAvgXY] found x y
      set step [expr {$length + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {[dict exists $tree [[$load getInst] getName]]} {
        lappend queue [list [$load getInst] $step]
      } else {
        set longest [expr {max($longest, $step)}]
      }
    }
  }

  set replaced {}
  dict for {cell count} $removed {
    lappend replaced "$count $cell"
  }
  puts [format "reset tree %s: %d sinks (%d RESET_B) on %s, %d levels of %s buffers, longest path %.0f um, replaces %s" \
    $domain [llength $sinks] [reset_pin_count $sinks] [$reset_net getName] $depth [join $counts /] \
    [expr {double($longest) / $units_per_um}] [join $replaced ", "]]
}

# Any later repair_design rebuilds a net over its fanout limit (8 in the
# library) as chains of small buffers, so a tree that exceeds it stops here.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
if {[regexp {reset_tree_\S+} $fanout_report pin]} {
  error "reset tree: $pin is over its fanout limit"
}
puts [format "reset tree: %.1f s" [expr {([clock milliseconds] - $reset_tree_start) / 1000.0}]]
