# Functional change on release 1.1's final database, from the patch that
# scripts/eco_compare.py found. A group's gates go onto spare cells within reach
# where the spares can hold them; otherwise, if new cells are allowed, onto fill
# sites beside the group, and the stage fails if not. Only nets whose pins
# changed are rerouted; every other wire stays as the router leaves it.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] settings eco.tcl]
package require json

set input_db [stage_env PDAF_IN_DB build/flow/6_final.odb]
set output_dir [file normalize [stage_env PDAF_OUT_DIR build/saturate/flow]]
set patch_file [stage_env PDAF_ECO_PATCH build/saturate/eco_patch.json]
set new_cells_allowed [stage_env PDAF_ECO_NEW_CELLS 0]
set reach 250.0
file mkdir $output_dir/reports

load_stage $input_db {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The routed database's guides reach TopMetal1, so a lower top layer for the
# rerouted nets stops the router (DRT-0155).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

set channel [open $patch_file]
set patch [json::json2dict [read $channel]]
close $channel

# Names in the netlist are plain; the database escapes bus brackets.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A literal '!net' is the input of the inverter that drives net, where there is one.
proc literal_net {literal} {
  if {[string index $literal 0] ne "!"} {
    return [list [find_net $literal] 0]
  }
  set net [find_net [string range $literal 1 end]]
  set driver [driver_inst $net]
  if {$driver ne "" && [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    return [list [[$driver findITerm A] getNet] 0]
  }
  return [list $net 1]
}

# Spare gates by kind: master, input pins, output pin
set spare_kinds {
  nand2 {sg13g2_nand2_2 {A B} Y}
  nor2  {sg13g2_nor2_2 {A B} Y}
  and2  {sg13g2_and2_2 {A B} X}
  xor2  {sg13g2_xor2_1 {A B} X}
  inv   {sg13g2_inv_2 {A} Y}
  buf   {sg13g2_buf_4 {A} X}
  a21oi {sg13g2_a21oi_2 {A1 A2 B1} Y}
}

# Spare gates whose output is still open, by master
proc free_spares {} {
  set free [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_g* [$inst getName]]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  return $free
}

# Nearest free spare of a master within reach of every point given
proc nearest_spare {master points} {
  global free reach
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    set place [center $inst]
    set far 0
    foreach point $points {
      set far [expr {max($far, [distance $place $point])}]
    }
    if {$far <= $reach && ($best eq "" || $far < $best_distance)} {
      set best $inst
      set best_distance $far
    }
  }
  return [list $best $best_distance]
}

# Two-input gates that a group's patch needs, as scripts/eco_compare.py counts them
proc patch_cost {gates} {
  set cost 0
  foreach gate $gates {
    set kind [lindex $gate 0]
    if {$kind eq "andnot"} {
      incr cost [expr {[llength [lindex $gate 1]] - 1}]
    } elseif {$kind ne "wire"} {
      incr cost
    }
  }
  return $cost
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

set change_log {}
proc log_gate {inst kind inputs output} {
  set names [lmap net $inputs {$net getName}]
  lappend ::change_log [list [$inst getName] [[$inst getMaster] getName] $kind $names [$output getName] \
    [format %.1f [lindex [center $inst] 0]] [format %.1f [lindex [center $inst] 1]]]
  puts "eco: [$inst getName] ([[$inst getMaster] getName], $kind) [join $names {, }] -> [$output getName]"
}

# An input pin leaves its tie net for a signal. Spares and their tie nets are
# dont_touch, which the edit has to lift.
proc connect_input {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Loads that move to the new net or to its complement
proc move_loads {moved net net_n} {
  foreach load $moved {
    lassign $load inst_name pin inverted
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    $iterm connect [expr {$inverted ? $net_n : $net}]
  }
}

# Fill cells nearest a point, each given up once
set fill_taken [dict create]
proc nearest_fill {point} {
  global fill_taken
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_fill_8" || [dict exists $fill_taken [$inst getName]]} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no fill cell left for a new gate"
  }
  dict set fill_taken [$best getName] 1
  return $best
}

# A new gate takes a fill_8's site, and smaller fill cells take what it leaves.
set new_count 0
set removed_fill {}
proc place_new {master_name point} {
  global block new_count removed_fill
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set fill [nearest_fill $point]
  lassign [$fill getLocation] x y
  set orient [$fill getOrient]
  set site_width [[$fill getMaster] getWidth]
  lappend removed_fill [$fill getName]
  odb::dbInst_destroy $fill
  set inst [odb::dbInst_create $block $master eco_sat_cell_$new_count]
  incr new_count
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set left [expr {$site_width - [$master getWidth]}]
  set fx [expr {$x + [$master getWidth]}]
  foreach filler {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set fm [$db findMaster $filler]
    while {$left >= [$fm getWidth]} {
      set piece [odb::dbInst_create $block $fm eco_sat_fill_$new_count\_$fx]
      $piece setOrient $orient
      $piece setLocation $fx $y
      $piece setPlacementStatus FIRM
      set fx [expr {$fx + [$fm getWidth]}]
      set left [expr {$left - [$fm getWidth]}]
    }
  }
  return $inst
}

# New cells of a cube patch: NANDs of up to four literals, an OR of the NANDs
# gives the cube's complement, and an AND (and a NAND for inverted loads) with
# the enable gives the new enable.
proc build_new_cube {group_index enable literals point has_inverted} {
  set inputs {}
  foreach literal $literals {
    lassign [literal_net $literal] net inverted
    if {$inverted} {
      set inv [place_new sg13g2_inv_1 $point]
      set out [new_net eco_sat_g${group_index}_not_[llength $inputs]]
      connect_input $inv A $net
      [$inv findITerm Y] connect $out
      log_gate $inv inv [list $net] $out
      set net $out
    }
    lappend inputs $net
  }
  set chunks {}
  set count [llength $inputs]
  set parts [expr {($count + 3) / 4}]
  set start 0
  for {set i 0} {$i < $parts} {incr i} {
    set size [expr {($count - $start + ($parts - $i) - 1) / ($parts - $i)}]
    lappend chunks [lrange $inputs $start [expr {$start + $size - 1}]]
    incr start $size
  }
  set nands {}
  set index 0
  foreach chunk $chunks {
    set size [llength $chunk]
    set gate [place_new sg13g2_nand${size}_1 $point]
    set out [new_net eco_sat_g${group_index}_nand_$index]
    foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] net $chunk {
      connect_input $gate $pin $net
    }
    [$gate findITerm Y] connect $out
    log_gate $gate nand$size $chunk $out
    lappend nands $out
    incr index
  }
  set size [llength $nands]
  if {$size == 1} {
    set not_cube [lindex $nands 0]
  } else {
    set gate [place_new sg13g2_or${size}_1 $point]
    set not_cube [new_net eco_sat_g${group_index}_clear]
    foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] net $nands {
      connect_input $gate $pin $net
    }
    [$gate findITerm X] connect $not_cube
    log_gate $gate or$size $nands $not_cube
  }
  set gate [place_new sg13g2_and2_1 $point]
  set enable_new [new_net eco_sat_g${group_index}_enable]
  connect_input $gate A $enable
  connect_input $gate B $not_cube
  [$gate findITerm X] connect $enable_new
  log_gate $gate and2 [list $enable $not_cube] $enable_new
  set enable_new_n ""
  if {$has_inverted} {
    set gate [place_new sg13g2_nand2_1 $point]
    set enable_new_n [new_net eco_sat_g${group_index}_enable_n]
    connect_input $gate A $enable
    connect_input $gate B $not_cube
    [$gate findITerm Y] connect $enable_new_n
    log_gate $gate nand2 [list $enable $not_cube] $enable_new_n
  }
  return [list $enable_new $enable_new_n]
}

# Two-gate patches onto spares: each gate of the list in order, a name t0 for
# the first gate's output
proc build_spare_gates {group_index gates points} {
  global spare_kinds free
  set local [dict create]
  set last ""
  set index 0
  foreach gate $gates {
    lassign $gate kind names name
    if {$kind eq "wire"} {
      set last [lindex [literal_net [lindex $names 0]] 0]
      continue
    }
    lassign [dict get $spare_kinds $kind] master pins out_pin
    lassign [nearest_spare $master $points] spare far
    if {$spare eq ""} {
      error "eco: no free $master within $::reach um of group $group_index"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    set inputs {}
    foreach pin $pins name_in $names {
      if {[dict exists $local $name_in]} {
        set net [dict get $local $name_in]
      } else {
        lassign [literal_net $name_in] net inverted
        if {$inverted} {
          error "eco: literal $name_in needs an inverter, which a two-gate patch does not take"
        }
      }
      connect_input $spare $pin $net
      lappend inputs $net
    }
    set out [new_net eco_sat_g${group_index}_$index]
    [$spare findITerm $out_pin] connect $out
    $spare setDoNotTouch 0
    log_gate $spare $kind $inputs $out
    puts [format "eco: %s lies %.0f um from the farthest pin it joins" [$spare getName] $far]
    if {$name ne ""} {
      dict set local $name $out
    }
    set last $out
    incr index
  }
  return $last
}

# Two-input spare gates left in reach of every point, and the reach that the
# nearest of them would need
proc spares_in_reach {points} {
  global free reach
  set count 0
  set nearest ""
  foreach master {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_a21oi_2 sg13g2_mux2_2} {
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      set far 0
      foreach point $points {
        set far [expr {max($far, [distance [center $inst] $point])}]
      }
      if {$far <= $reach} {
        incr count
      }
      if {$nearest eq "" || $far < $nearest} {
        set nearest $far
      }
    }
  }
  return [list $count $nearest]
}

proc wire_shapes {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  array set parent {}
  return [lsort [wire_pieces [$net getWire] parent]]
}

# Clock wires as they were, to see what the router moves
lassign [clock_network] clock_nets clock_cells
set clock_wires [dict create]
dict for {name net} $clock_nets {
  dict set clock_wires $name [wire_shapes $net]
}

# The edit
global_route -start_incremental
set free [free_spares]
set failures {}
set group_index 0
foreach group [dict get $patch patches] {
  set enable [find_net [dict get $group net]]
  set moved [dict get $group moved]
  set gates [dict get $group gates]
  set points {}
  foreach load $moved {
    lappend points [center [find_inst [lindex $load 0]]]
  }
  set driver [driver_inst $enable]
  if {$driver ne ""} {
    lappend points [center $driver]
  }
  foreach gate $gates {
    foreach name [lindex $gate 1] {
      if {$name eq "t0"} {
        continue
      }
      set driver [driver_inst [lindex [literal_net $name] 0]]
      if {$driver ne ""} {
        lappend points [center $driver]
      }
    }
  }
  set has_inverted 0
  foreach load $moved {
    if {[lindex $load 2]} {
      set has_inverted 1
    }
  }
  set need [expr {[patch_cost $gates] + $has_inverted}]
  lassign [spares_in_reach $points] have nearest
  set first [lindex [dict get $group group] 0]
  puts "eco: group $group_index ($first and [expr {[llength [dict get $group group]] - 1}] more): net [$enable getName] splits, [llength $moved] loads move; patch $gates"
  puts [format "eco: group %d needs %d two-input gates; %d two-input spare gates are free within %.0f um of all %d pins it joins, the nearest at %.0f um" \
    $group_index $need $have $reach [llength $points] $nearest]

  set spare_patch [expr {[lindex $gates 0 0] ne "andnot" && !$has_inverted && $need <= $have}]
  if {$spare_patch} {
    set enable_new [build_spare_gates $group_index $gates $points]
    move_loads $moved $enable_new ""
    puts "eco: group $group_index on spare cells"
  } elseif {$new_cells_allowed} {
    if {[lindex $gates 0 0] ne "andnot"} {
      error "eco: group $group_index: new cells take only a cube patch"
    }
    set names [lindex $gates 0 1]
    lassign [build_new_cube $group_index [find_net [lindex $names 0]] [lrange $names 1 end] \
      [center [find_inst [lindex $moved 0 0]]] $has_inverted] enable_new enable_new_n
    move_loads $moved $enable_new $enable_new_n
    lappend failures "group $group_index needs $need two-input gates against $have spares in reach, and is made of new cells"
    puts "eco: group $group_index on new cells in fill sites"
  } else {
    puts "eco: FAIL group $group_index needs $need two-input gates against $have free spare gates within $reach um"
    exit 1
  }
  incr group_index
}

# Reroute the nets whose pins changed
proc touch_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}
global_connect
dict for {name net} $touched {
  if {[dict exists $clock_nets $name]} {
    puts "eco: FAIL clock net $name would be rerouted"
    exit 1
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  touch_net $net
  $net setDoNotTouch $kept
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $output_dir/reports/change_congestion.rpt
detailed_route -output_drc $output_dir/reports/change_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $output_dir/reports/change_antenna.rpt]
set opens [report_open_nets change]

# Checks: router violations, antennas, open nets, clock wires
set stops {}
if {$violations > 0} {
  lappend stops "$violations router violations"
}
if {$opens > 0} {
  lappend stops "$opens open nets"
}
if {$antennas > 0} {
  puts "eco: $antennas antenna violations after the reroute, left to sign-off's antenna check"
}
set rerouted_clocks {}
dict for {name shapes} $clock_wires {
  if {[wire_shapes [dict get $clock_nets $name]] ne $shapes} {
    lappend rerouted_clocks $name
  }
}
puts "eco: the router rerouted [llength $rerouted_clocks] clock nets: $rerouted_clocks"

# Record of the mapped gates
set channel [open $output_dir/reports/change_gates.tsv w]
puts $channel "instance\tcell\tfunction\tinputs\toutput\tx_um\ty_um"
foreach row $change_log {
  puts $channel [join [lmap item $row {expr {[llength $item] > 1 ? [join $item ,] : $item}}] "\t"]
}
close $channel
set channel [open $output_dir/reports/change_fill.txt w]
puts $channel [join $removed_fill "\n"]
close $channel

if {[llength $stops] > 0} {
  puts "eco: FAIL [join $stops {, }]"
  write_db $output_dir/11_change_failed.odb
  exit 1
}
foreach note $failures {
  puts "eco: NOT METAL-ONLY: $note"
}
puts "eco: $new_count new cells, [llength $removed_fill] fill cells given up; 0 router violations, no open net"
write_db $output_dir/11_change.odb
