# Clock trees: a designed trunk and H-tree for clk_core, the tree builder below the taps

source [file join [file dirname [info script]] stage.tcl]

set input_db [stage_env PDAF_IN_DB build/flow/7_detail_place.odb]
set output_dir [stage_env PDAF_OUT_DIR build/flow]
load_stage $input_db {slow fast}
read_mode_sdc func
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement helpers
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc legal_point {x y width} {
  set best {}
  set best_distance -1
  foreach row $::rows {
    lassign $row x_low y_low x_high y_high orient
    set px [expr {min(max($x, $x_low), $x_high - $width)}]
    set px [expr {$x_low + (($px - $x_low) / $::site_width) * $::site_width}]
    set distance [expr {abs($px - $x) + abs($y_low - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y_low $orient]
    }
  }
  return $best
}

proc place_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [legal_point [expr {int($x - $width / 2)}] [expr {int($y)}] $width] px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer {name cell x y input_net} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Recursive bisection of {iterm x y} items along the longer side
proc split_groups {items count} {
  if {$count <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set x_range [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_range [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_range >= $y_range ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Half-perimeter of a group's points, in database units
proc group_span {group} {
  set xs {}
  set ys {}
  foreach item $group {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# An even split by count can put a few registers in a group of eight far from the
# rest: the reset synchroniser's two flops sat in a group with six register-port
# flops 1,200 um away, and their clock slew missed 150 ps at the typical corner.
# A register group wider than the span is halved until each is within it. This is
# done in clk_rd, clk_reg and behind clk_core's gates, whose registers can lie
# anywhere on the die: a flop of u_accumulate.held_index 850 um from the rest of
# its group read 155 ps at the typical corner. On clk_core's free-running regions
# it raised the estimated insertion by 16 ps and no leaf there missed.
set compact_heads {}
proc compact_groups {groups span} {
  set result {}
  foreach group $groups {
    if {[llength $group] > 1 && [group_span $group] > $span} {
      lappend result {*}[compact_groups [split_groups $group 2] $span]
    } else {
      lappend result $group
    }
  }
  return $result
}

# Fanout-8 levels from a branch head down to its registers, the same depth on every branch
# Cells of the bottom level and of the levels above it. Eight flops and their short
# wires load a bottom buffer with about 50 fF, where buf_4 gives a 70 ps edge at the
# typical corner at half of buf_8's internal power.
set leaf_depth [stage_env PDAF_LEAF_DEPTH 3]
set leaf_cell [stage_env PDAF_LEAF_CELL sg13g2_buf_4]
set leaf_upper_cell [stage_env PDAF_LEAF_UPPER_CELL sg13g2_buf_8]
set leaf_count 0
proc build_leaves {head_net sinks} {
  set items $sinks
  for {set level 1} {$level <= $::leaf_depth} {incr level} {
    set count [expr {int(ceil([llength $items] / 8.0))}]
    set cell [expr {$level == 1 ? $::leaf_cell : $::leaf_upper_cell}]
    set next {}
    set groups [split_groups $items $count]
    if {$level == 1 && [$head_net getName] in $::compact_heads} {
      set groups [compact_groups $groups [expr {[stage_env PDAF_LEAF_SPAN 400] * $::dbu}]]
    }
    foreach group $groups {
      set points {}
      foreach item $group {
        lappend points [lrange $item 1 2]
      }
      lassign [centroid $points] x y
      if {$level == $::leaf_depth} {
        # The top level sits beside the head, which may be a drive-1 clock gate.
        lassign [inst_centre [[$head_net getFirstOutput] getInst]] x y
      }
      set name clk_leaf_${level}_$::leaf_count
      incr ::leaf_count
      set master [[ord::get_db] findMaster $cell]
      set inst [odb::dbInst_create $::block $master $name]
      place_at $inst $x $y
      set net [odb::dbNet_create $::block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm X] connect $net
      foreach item $group {
        move_load [lindex $item 0] $net
      }
      lappend next [list [$inst findITerm A] $x $y]
    }
    set items $next
  }
  if {[llength $items] > 8} {
    error "[llength $items] buffers under [$head_net getName]: raise PDAF_LEAF_DEPTH"
  }
  foreach item $items {
    move_load [lindex $item 0] $head_net
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Clock ports. Each raw clock port drives one buffer beside its pin. That buffer
# drives the OCC's gate and mux inputs directly, and the OCC's own registers on
# the raw clock through buffers of eight loads at most, so no port drives more than
# one pin and every register hangs on a tree cell (Liberty's fanout limit of 8).
set port_buffer_cell [stage_env PDAF_PORT_BUFFER_CELL sg13g2_buf_8]
set port_group_cell [stage_env PDAF_PORT_GROUP_CELL sg13g2_buf_4]
foreach port {clk_core clk_rd clk_reg scan_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_sink_pin $iterm] && ![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      lappend registers [list $iterm {*}[inst_centre $inst]]
    } else {
      lappend others $iterm
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root_net [clock_buffer ${port}_port_buffer $port_buffer_cell $x $y $net]
  foreach iterm $others {
    move_load $iterm $root_net
  }
  set index 0
  if {[llength $registers] > 0} {
    foreach group [split_groups $registers [expr {int(ceil([llength $registers] / 8.0))}]] {
      set points {}
      foreach item $group {
        lappend points [lrange $item 1 2]
      }
      lassign [centroid $points] gx gy
      set group_net [clock_buffer ${port}_port_group_$index $port_group_cell $gx $gy $root_net]
      foreach item $group {
        move_load [lindex $item 0] $group_net
      }
      incr index
    }
  }
  puts "$port: port buffer drives [llength $others] clock cells and $index register groups of [llength $registers] registers"
}

# clk_core loads behind the OCC
set core_root [domain_root_net clk_core]
set gates {}
set sinks {}
set macros {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    set points {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend points [inst_centre [$load getInst]]
      }
    }
    lappend gates [list $iterm {*}[centroid $points]]
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list $iterm {*}[inst_centre $inst]]
  } elseif {[clock_sink_pin $iterm]} {
    lappend sinks [list $iterm {*}[inst_centre $inst]]
  } else {
    utl::warn FLW 1 "clk_core load [$iterm getName] is neither a register nor a clock gate"
  }
}
puts "clk_core behind the OCC: [llength $gates] clock gates, [llength $sinks] registers, [llength $macros] macro pins"

# H-tree geometry: centred on the die, spanning every load
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set span_x 0
set span_y 0
foreach item [concat $gates $sinks $macros] {
  set span_x [expr {max($span_x, abs([lindex $item 1] - $centre_x))}]
  set span_y [expr {max($span_y, abs([lindex $item 2] - $centre_y))}]
}
set levels [stage_env PDAF_HTREE_LEVELS 2]

# Each H-tree node drives the four corners of an H, at half the offsets of its parent.
proc corner_offset {level quadrant} {
  set dx [expr {$::span_x / (2 << $level)}]
  set dy [expr {$::span_y / (2 << $level)}]
  return [list [expr {$quadrant & 1 ? $dx : -$dx}] [expr {$quadrant & 2 ? $dy : -$dy}]]
}

set taps [list [list "" $centre_x $centre_y]]
for {set level 0} {$level < $levels} {incr level} {
  set next {}
  foreach tap $taps {
    lassign $tap code x y
    foreach quadrant {0 1 2 3} {
      lassign [corner_offset $level $quadrant] dx dy
      lappend next [list $code$quadrant [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  set taps $next
}

proc nearest_tap {x y} {
  set best ""
  set best_distance -1
  foreach tap $::taps {
    lassign $tap code tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $code
    }
  }
  return $best
}

set tap_loads [dict create]
foreach kind {gates sinks macros} {
  foreach item [set $kind] {
    dict lappend tap_loads [nearest_tap [lindex $item 1] [lindex $item 2]] [list $kind {*}$item]
  }
}

# A tap drives eight branches at most (Liberty's fanout limit): one for each gate
# and macro pin, and one for its free registers. Gates beyond that move to the
# nearest tap with room, the one farthest from its own tap first.
proc tap_branches {loads} {
  set branches 0
  set registers 0
  foreach load $loads {
    if {[lindex $load 0] eq "sinks"} {
      set registers 1
    } else {
      incr branches
    }
  }
  return [expr {$branches + $registers}]
}

proc tap_point {code} {
  return [lrange [lsearch -index 0 -inline $::taps $code] 1 2]
}

set moved 1
while {$moved} {
  set moved 0
  dict for {code loads} $tap_loads {
    if {[tap_branches $loads] <= 8} {
      continue
    }
    lassign [tap_point $code] tap_x tap_y
    set farthest -1
    set far_distance -1
    foreach index [lsearch -all -index 0 $loads gates] {
      lassign [lindex $loads $index] kind iterm x y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set farthest $index
      }
    }
    if {$farthest < 0} {
      error "tap $code has [tap_branches $loads] branches and no gate to move"
    }
    set load [lindex $loads $farthest]
    set best ""
    set best_distance -1
    foreach tap $taps {
      lassign $tap other other_x other_y
      if {$other eq $code} {
        continue
      }
      set other_loads [expr {[dict exists $tap_loads $other] ? [dict get $tap_loads $other] : {}}]
      if {[tap_branches [concat $other_loads [list $load]]] > 8} {
        continue
      }
      set distance [expr {abs([lindex $load 2] - $other_x) + abs([lindex $load 3] - $other_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $other
      }
    }
    if {$best eq ""} {
      error "no tap has room for gate [[[lindex $load 1] getInst] getName]"
    }
    dict set tap_loads $code [lreplace $loads $farthest $farthest]
    dict lappend tap_loads $best $load
    puts "clk_core: gate [[[lindex $load 1] getInst] getName] moved from tap $code to tap $best"
    set moved 1
    break
  }
}

# Trunk from the OCC to the die centre on the upper metals
set trunk_cell [stage_env PDAF_TRUNK_CELL sg13g2_buf_16]
set tree_cell [stage_env PDAF_HTREE_CELL sg13g2_buf_16]
set trunk_step [expr {int([stage_env PDAF_TRUNK_STEP 800] * $dbu)}]
set occ_mux [[$core_root getFirstOutput] getInst]
lassign [inst_centre $occ_mux] start_x start_y
set trunk_length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set trunk_count [expr {max(1, int(ceil(double($trunk_length) / $trunk_step)))}]
set upper_nets {}
set net $core_root
for {set index 0} {$index < $trunk_count} {incr index} {
  set walked [expr {$trunk_length * $index / $trunk_count}]
  set rise [expr {abs($centre_y - $start_y)}]
  if {$walked <= $rise} {
    set x $start_x
    set y [expr {$start_y + ($centre_y > $start_y ? $walked : -$walked)}]
  } else {
    set x [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * ($walked - $rise)}]
    set y $centre_y
  }
  set net [clock_buffer clk_core_trunk_$index $trunk_cell $x $y $net]
  lappend upper_nets $net
}

# H-tree nodes down to the taps that have loads
proc has_loads {code} {
  foreach key [dict keys $::tap_loads] {
    if {[string match ${code}* $key]} {
      return 1
    }
  }
  return 0
}

set tap_nets [dict create]
proc build_node {net code x y level} {
  set output [clock_buffer clk_core_htree_n$code $::tree_cell $x $y $net]
  if {$level == $::levels} {
    dict set ::tap_nets $code $output
    return
  }
  lappend ::upper_nets $output
  foreach quadrant {0 1 2 3} {
    if {[has_loads $code$quadrant]} {
      lassign [corner_offset $level $quadrant] dx dy
      build_node $output $code$quadrant [expr {$x + $dx}] [expr {$y + $dy}] [expr {$level + 1}]
    }
  }
}
build_node $net "" $centre_x $centre_y 0

# Regional taps: clock gates in place of a buffer level, register groups and macro
# pins behind buffers of the same level, so every branch has the same depth.
set region_cell [stage_env PDAF_REGION_CELL sg13g2_buf_2]
set group_size [stage_env PDAF_REGION_GROUP 600]
set builder_nets {}
set branch_heads {}
dict for {code loads} $tap_loads {
  set tap_net [dict get $tap_nets $code]
  set tap [lsearch -index 0 -inline $taps $code]
  set tap_x [lindex $tap 1]
  set tap_y [lindex $tap 2]
  set registers {}
  set tap_fanout 0
  foreach load $loads {
    lassign $load kind iterm x y
    switch $kind {
      gates {
        set inst [$iterm getInst]
        place_at $inst $tap_x $tap_y
        move_load $iterm $tap_net
        lappend builder_nets [[$inst findITerm GCLK] getNet]
        lappend compact_heads [[[$inst findITerm GCLK] getNet] getName]
        lappend branch_heads [list $inst CLK]
        incr tap_fanout
      }
      macros {
        set name clk_core_macro_[llength $branch_heads]
        set branch [clock_buffer $name $region_cell $tap_x $tap_y $tap_net]
        move_load $iterm $branch
        lappend branch_heads [list [$block findInst $name] A]
        incr tap_fanout
      }
      sinks {
        lappend registers [list $iterm $x $y]
      }
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set count [expr {int(ceil(double([llength $registers]) / $group_size))}]
  set count [expr {max(1, min($count, 8 - $tap_fanout))}]
  set index 0
  foreach group [split_groups $registers $count] {
    set name clk_core_region_n${code}_$index
    set region [clock_buffer $name $region_cell $tap_x $tap_y $tap_net]
    foreach item $group {
      move_load [lindex $item 0] $region
    }
    lappend builder_nets $region
    lappend branch_heads [list [$block findInst $name] A]
    incr index
  }
}

# clk_rd and clk_reg: a head buffer for the registers and one for each macro pin
set head_cell [stage_env PDAF_HEAD_CELL sg13g2_buf_8]
set domain_heads [dict create]
foreach domain {clk_rd clk_reg} {
  set root [domain_root_net $domain]
  set driver [[$root getFirstOutput] getInst]
  lassign [inst_centre $driver] x y
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set head_net [clock_buffer ${domain}_head $head_cell $x $y $root]
  lappend builder_nets $head_net
  lappend compact_heads [$head_net getName]
  dict lappend domain_heads $domain [list [$block findInst ${domain}_head] A]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set name ${domain}_macro_[llength [dict get $domain_heads $domain]]
      set branch [clock_buffer $name $head_cell $x $y $root]
      move_load $iterm $branch
      dict lappend domain_heads $domain [list [$block findInst $name] A]
    } elseif {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      # a gate in place of the head buffer, with leaf levels of its own
      place_at $inst $x $y
      set gated [[$inst findITerm GCLK] getNet]
      lappend builder_nets $gated
      lappend compact_heads [$gated getName]
      dict lappend domain_heads $domain [list $inst CLK]
    } else {
      move_load $iterm $head_net
    }
  }
}
dict set domain_heads clk_core $branch_heads

# Trunk and H-tree on Metal5 and TopMetal1 with double spacing
create_ndr -name clock_trunk \
  -width {Metal5 0.40 TopMetal1 1.64} \
  -spacing {Metal5 0.42 TopMetal1 3.28}
foreach net $upper_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
dict for {code net} $tap_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Levels below the branch heads. The stock builder gave binary trees twice as deep as
# fanout 8 needs and left root nets with 16 to 32 loads, so we build them ourselves.
set builder [stage_env PDAF_LEAF_BUILDER own]
if {$builder eq "own"} {
  foreach net $builder_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    build_leaves $net $sinks
  }
} else {
  set builder_names {}
  foreach net $builder_nets {
    lappend builder_names [$net getName]
  }
  clock_tree_synthesis \
    -clk_nets $builder_names \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size [stage_env PDAF_CLUSTER_SIZE 8] \
    -sink_clustering_max_diameter [stage_env PDAF_CLUSTER_DIAMETER 60] \
    -distance_between_buffers [stage_env PDAF_BUFFER_DISTANCE 100] \
    -apply_ndr none
}
global_connect
detailed_placement
estimate_parasitics -placement

# Branch balancing at the slow corner: each branch's mean arrival is raised to the
# latest branch's by delay cells ahead of its head, and clk_rd as a whole to its target.
set pad_cells {
  sg13g2_dlygate4sd3_1 0.70
  sg13g2_dlygate4sd2_1 0.45
  sg13g2_dlygate4sd1_1 0.28
  sg13g2_buf_2 0.12
}
set pad_tolerance [stage_env PDAF_PAD_TOLERANCE 0.05]
set pad_count 0

proc pad_cell {deficit} {
  foreach {cell delay} $::pad_cells {
    if {$delay <= $deficit + $::pad_tolerance / 2} {
      return $cell
    }
  }
  return ""
}

proc pad_ahead {inst pin cell} {
  set iterm [$inst findITerm $pin]
  lassign [inst_centre $inst] x y
  set name clock_pad_$::pad_count
  incr ::pad_count
  insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] \
    -load_pins [list [$inst getName]/$pin] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc head_arrivals {domain head} {
  lassign $head inst pin
  set pins {}
  foreach sink [tree_sinks [[output_iterm $inst] getNet]] {
    lappend pins [lindex $sink 0]
  }
  return [dict values [clock_arrivals $pins $domain slow]]
}

proc domain_summary {domain} {
  set values {}
  foreach head [dict get $::domain_heads $domain] {
    lappend values {*}[head_arrivals $domain $head]
  }
  lassign [dict_min_max $values] low high
  puts [format "%-8s sinks %5d  min %.3f  mean %.3f  max %.3f  skew %.3f ns" \
    $domain [llength $values] $low [mean $values] $high [expr {$high - $low}]]
  return [mean $values]
}

foreach domain {clk_core clk_rd clk_reg} {
  for {set round 0} {$round < 6} {incr round} {
    set means {}
    foreach head [dict get $domain_heads $domain] {
      lappend means [mean [head_arrivals $domain $head]]
    }
    set target [tcl::mathfunc::max {*}$means]
    set padded 0
    foreach head [dict get $domain_heads $domain] branch_mean $means {
      set cell [pad_cell [expr {$target - $branch_mean}]]
      if {$cell ne ""} {
        pad_ahead {*}$head $cell
        incr padded
      }
    }
    puts "$domain round $round: [llength $means] branches, $padded padded, target [format %.3f $target] ns"
    if {$padded == 0} {
      break
    }
  }
}

# clk_rd and clk_reg are raised as a whole to targets near clk_core's mean arrival:
# clk_rd for its pixel-port budgets, clk_reg because in test scan_clk reaches its
# registers and clk_core's macros and flops through both trees, and a short clk_reg
# tree gave 1.9 ns of hold misses into the gain table and a scan-out port far from
# the mean.
foreach {domain variable default} {clk_rd PDAF_RD_INSERTION 2.45 clk_reg PDAF_REG_INSERTION 2.40} {
  set target [stage_env $variable $default]
  for {set round 0} {$round < 8} {incr round} {
    set cell [pad_cell [expr {$target - [domain_summary $domain]}]]
    if {$cell eq ""} {
      break
    }
    set name ${domain}_delay_$round
    insert_buffer -buffer_cell $cell -net [[domain_root_net $domain] getName] \
      -buffer_name $name -net_name ${name}_net
  }
}

# The delay cells fall slower than they rise, so a chain of them stretches the
# high phase of the clock behind it. At the slow corner the row buffers' clock
# pins, behind clk_rd's root chain and a pad of their own, were left 4.036 ns
# low against 4.042 ns (OCC timed simulation). The largest delay cell of that
# chain therefore runs on the inverted clock, between two inverters, which moves
# its share to the low phase.
set rd_delays {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clk_rd_delay_* [$inst getName]] && [dict exists $pad_cells $master]} {
    lappend rd_delays [list [dict get $pad_cells $master] $inst]
  }
}
# insert_buffer takes no inverter, so the inverters are wired by hand.
proc clock_inverter {name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_2] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

if {[llength $rd_delays] > 0} {
  set inst [lindex [lsort -real -decreasing -index 0 $rd_delays] 0 1]
  set block [ord::get_db_block]
  set location [$inst getLocation]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach side {0 1} {
    set net [odb::dbNet_create $block clk_rd_invert_${side}_net]
    $net setSigType [$input getSigType]
    set pin [$inst findITerm [expr {$side == 0 ? "A" : "X"}]]
    $pin disconnect
    $pin connect $net
    if {$side == 0} {
      clock_inverter clk_rd_invert_0 $input $net $location
    } else {
      clock_inverter clk_rd_invert_1 $net $output $location
    }
  }
  puts "clk_rd: [$inst getName] ([[$inst getMaster] getName]) runs on the inverted clock"
}

global_connect
detailed_placement
estimate_parasitics -placement
foreach domain {clk_core clk_rd clk_reg} {
  domain_summary $domain
}
write_db $output_dir/8_1_tree.odb

# Timing repair on the built tree. The SDC is read again so that its port budgets
# count from the propagated clock arrivals.
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
# SRAM input pins first, each with its own delay cell; then the stock repair for the
# registers, which may not take setup below the margin that global routing costs.
set hold_margin [stage_env PDAF_HOLD_MARGIN 0.1]
repair_macro_hold cts $hold_margin [stage_env PDAF_MACRO_HOLD_SETUP_GUARD 1.0] 4 -placement
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin \
  -setup_margin [stage_env PDAF_HOLD_SETUP_MARGIN 0.6] -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
foreach domain {clk_core clk_rd clk_reg} {
  domain_summary $domain
}
write_db $output_dir/[stage_env PDAF_OUT_NAME 8_cts.odb]
