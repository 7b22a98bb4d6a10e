# Functional change on the final database: map the patch that
# scripts/eco_compare.py found onto spare gates (scripts/eco_map.py) and make
# the connections. Wires are left as they are; flow/eco_route.tcl and
# flow/eco_wires.tcl route only the changed connections.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] settings change.tcl]
package require json

set input_db [stage_env PDAF_IN_DB build/flow/6_final.odb]
set output_dir [file normalize [stage_env PDAF_OUT_DIR build/change/flow]]
set patch_file [stage_env PDAF_ECO_PATCH build/change/eco_patch.json]
set pins_file [stage_env PDAF_CHANGE_PINS build/change/changed_pins.txt]
set net_prefix eco_[stage_env PDAF_CHANGE_NAME change]
set base_spef [stage_env PDAF_BASE_SPEF [file rootname $input_db]_slow.spef]
file mkdir $output_dir/reports $output_dir/change

load_stage $input_db slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $patch_file]
set patch [json::json2dict [read $channel]]
close $channel

# Budget: the worst setup slack to the changed pins before the change
read_spef $base_spef
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set channel [open $pins_file]
set changed_pins {}
foreach pattern [split [string trim [read $channel]] "\n"] {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "eco: no pin $pattern of $pins_file in the database"
  }
  lappend changed_pins {*}$pins
}
close $channel
set budget_path [lindex [find_timing_paths -to $changed_pins -path_delay max -group_path_count 1] 0]
if {$budget_path eq ""} {
  error "eco: no setup path to the changed pins of $pins_file"
}
set budget_slack [sta::time_sta_ui [$budget_path slack]]
puts [format "eco: worst setup slack to the %d changed pins before the change %.3f ns (slow, func), to %s" \
  [llength $changed_pins] $budget_slack [get_full_name [$budget_path pin]]]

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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Where a net can take a branch: the middles of its Metal2 and Metal3
# segments of 2 um and more, as flow/eco_route.tcl chooses them
set net_pins [dict create]
proc net_place {net} {
  set driver [driver_inst $net]
  if {$driver eq ""} {
    error "eco: net [$net getName] has no driver"
  }
  set points {}
  if {[$net getWire] ne "NULL"} {
    lassign $::wire_walker iterator path path_shape
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} {
          continue
        }
        if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) >= 2000} {
          lappend points [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}] \
            [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    lappend points [center $driver]
  }
  dict set ::net_pins [$net getName] $points
  return [center $driver]
}

# A literal '!net' is the input of the inverter that drives net.
proc literal_net {literal} {
  if {[string index $literal 0] ne "!"} {
    return [find_net $literal]
  }
  set net [find_net [string range $literal 1 end]]
  set driver [driver_inst $net]
  if {$driver eq "" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    error "eco: literal $literal has no inverter to take its input from"
  }
  return [[$driver findITerm A] getNet]
}

# Situation for the mapper
set positions [dict create]
set patches {}
set index 0
foreach group [dict get $patch patches] {
  set gates [dict get $group gates]
  set moved {}
  foreach load [dict get $group moved] {
    lassign $load inst_name pin inverted
    set inst [find_inst $inst_name]
    dict set positions "[$inst getName]/$pin" [center $inst]
    lappend moved [dict create inst [$inst getName] pin $pin inverted [expr {$inverted ? "true" : "false"}]]
  }
  set name "patch $index ([lindex [dict get $group group] 0] and [expr {[llength [dict get $group group]] - 1}] more)"
  if {[lindex $gates 0 0] eq "andnot"} {
    set names [lindex $gates 0 1]
    set enable [find_net [lindex $names 0]]
    dict set positions [$enable getName] [net_place $enable]
    set literals {}
    foreach literal [lrange $names 1 end] {
      set net [literal_net $literal]
      dict set positions [$net getName] [net_place $net]
      lappend literals [$net getName]
    }
    lappend patches [dict create kind cube name $name enable [$enable getName] literals $literals moved $moved]
  } else {
    set steps {}
    foreach gate $gates {
      lassign $gate kind inputs label
      set use [dict get {nand2 nand and2 and nor2 nor inv inv} $kind]
      set nets {}
      foreach input $inputs {
        if {$input eq "t0"} {
          lappend nets t0
        } else {
          set net [literal_net $input]
          dict set positions [$net getName] [net_place $net]
          lappend nets [$net getName]
        }
      }
      lappend steps [dict create use $use inputs $nets name $label]
    }
    lappend patches [dict create kind gates name $name gates $steps moved $moved]
  }
  incr index
}

# Free spares: output open
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_[a-z_]+_\d+$} [$inst getName] -> group] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set open 1
  set ties [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      dict set ties [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if {$open} {
    lappend spares [dict create name [$inst getName] master [[$inst getMaster] getName] \
      group [scan $group %d] pos [center $inst] ties $ties]
  }
}
puts "eco: [llength $spares] free spare cells"

# Spare pins that other nets' Metal2 covers across their whole width can't be
# reached without moving those nets. Tie nets don't count, since the change
# routes them again.
set pin_boxes [dict create]
set group_boxes [dict create]
foreach spare $spares {
  set inst [find_inst [dict get $spare name]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box ""
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$pin_box eq ""} {
        set pin_box $box
      } else {
        set pin_box [list [expr {min([lindex $pin_box 0], [lindex $box 0])}] [expr {min([lindex $pin_box 1], [lindex $box 1])}] \
          [expr {max([lindex $pin_box 2], [lindex $box 2])}] [expr {max([lindex $pin_box 3], [lindex $box 3])}]]
      }
    }
    set group [dict get $spare group]
    dict lappend pin_boxes $group [list [dict get $spare name] [[$iterm getMTerm] getName] $pin_box]
    if {[dict exists $group_boxes $group]} {
      lassign [dict get $group_boxes $group] x0 y0 x1 y1
      dict set group_boxes $group [list [expr {min($x0, [lindex $pin_box 0])}] [expr {min($y0, [lindex $pin_box 1])}] \
        [expr {max($x1, [lindex $pin_box 2])}] [expr {max($y1, [lindex $pin_box 3])}]]
    } else {
      dict set group_boxes $group $pin_box
    }
  }
}
# x spans of foreign Metal2 over each pin, widened by a via's half width and the spacing
set covers [dict create]
set clearance 310
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [string match spare_g*_tie*_net [$net getName]]} {
    continue
  }
  set wire_box ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$wire_box eq ""} {
      set wire_box $corners
    } else {
      set wire_box [list [expr {min([lindex $wire_box 0], [lindex $corners 0])}] [expr {min([lindex $wire_box 1], [lindex $corners 1])}] \
        [expr {max([lindex $wire_box 2], [lindex $corners 2])}] [expr {max([lindex $wire_box 3], [lindex $corners 3])}]]
    }
  }
  if {$wire_box eq ""} {
    continue
  }
  lassign $wire_box x0 y0 x1 y1
  set wire_box [list [expr {$x0 - 20000}] [expr {$y0 - 20000}] [expr {$x1 + 20000}] [expr {$y1 + 20000}]]
  dict for {group box} $group_boxes {
    if {![boxes_touch $box $wire_box]} {
      continue
    }
    array unset parent
    foreach piece [wire_pieces $wire parent] {
      lassign $piece layer x0 y0 x1 y1
      if {$layer ne "Metal2"} {
        continue
      }
      foreach pin [dict get $pin_boxes $group] {
        lassign $pin name pin_name pin_box
        if {[boxes_touch $pin_box [list $x0 $y0 $x1 $y1]]} {
          if {[[[find_inst $name] findITerm $pin_name] getNet] ne $net} {
            dict lappend covers "$name/$pin_name" [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
          }
        }
      }
    }
  }
}
set blocked [dict create]
dict for {group pins} $pin_boxes {
  foreach pin $pins {
    lassign $pin name pin_name pin_box
    set key "$name/$pin_name"
    if {![dict exists $covers $key]} {
      continue
    }
    set reached [lindex $pin_box 0]
    foreach span [lsort -integer -index 0 [dict get $covers $key]] {
      lassign $span low high
      if {$low <= $reached} {
        set reached [expr {max($reached, $high)}]
      }
    }
    if {$reached >= [lindex $pin_box 2]} {
      dict set blocked $key 1
    }
  }
}
puts "eco: [dict size $covers] spare pins under another net's Metal2, [dict size $blocked] of them across their whole width"
set spares [lmap spare $spares {
  set pins {}
  dict for {key net} $blocked {
    if {[string match "[dict get $spare name]/*" $key]} {
      lappend pins [lindex [split $key /] end]
    }
  }
  dict set spare blocked $pins
}]

# JSON by hand: the dicts above hold lists, numbers and names only
proc to_json {value {kind auto}} {
  switch $kind {
    string { return "\"[string map {\\ \\\\ \" \\\"} $value]\"" }
    number { return $value }
    point { return "\[[lindex $value 0], [lindex $value 1]\]" }
  }
  error "to_json: $kind"
}

proc patch_json {patch} {
  set fields {}
  dict for {key value} $patch {
    switch $key {
      kind - name - enable { lappend fields "\"$key\": [to_json $value string]" }
      literals { lappend fields "\"$key\": \[[join [lmap v $value {to_json $v string}] {, }]\]" }
      moved {
        set rows {}
        foreach load $value {
          lappend rows "{\"inst\": [to_json [dict get $load inst] string], \"pin\": [to_json [dict get $load pin] string], \"inverted\": [dict get $load inverted]}"
        }
        lappend fields "\"moved\": \[[join $rows {, }]\]"
      }
      gates {
        set rows {}
        foreach gate $value {
          set inputs [join [lmap v [dict get $gate inputs] {to_json $v string}] {, }]
          lappend rows "{\"use\": [to_json [dict get $gate use] string], \"inputs\": \[$inputs\], \"name\": [to_json [dict get $gate name] string]}"
        }
        lappend fields "\"gates\": \[[join $rows {, }]\]"
      }
    }
  }
  return "{[join $fields {, }]}"
}

set situation_file $output_dir/change/situation.json
set channel [open $situation_file w]
puts $channel "{\"budget\": {\"slack_ns\": $budget_slack},"
puts $channel " \"patches\": \[[join [lmap p $patches {patch_json $p}] ",\n  "]\],"
set rows {}
dict for {name point} $positions {
  lappend rows "[to_json $name string]: [to_json $point point]"
}
puts $channel " \"positions\": {[join $rows ",\n  "]},"
set rows {}
dict for {name points} $net_pins {
  lappend rows "[to_json $name string]: \[[join [lmap point $points {to_json $point point}] {, }]\]"
}
puts $channel " \"net_pins\": {[join $rows ",\n  "]},"
set rows {}
foreach spare $spares {
  set ties {}
  dict for {pin net} [dict get $spare ties] {
    lappend ties "[to_json $pin string]: [to_json $net string]"
  }
  set blocked_pins [join [lmap pin [dict get $spare blocked] {to_json $pin string}] {, }]
  lappend rows "{\"name\": [to_json [dict get $spare name] string], \"master\": [to_json [dict get $spare master] string], \"group\": [dict get $spare group], \"pos\": [to_json [dict get $spare pos] point], \"ties\": {[join $ties {, }]}, \"blocked\": \[$blocked_pins\]}"
}
puts $channel " \"spares\": \[[join $rows ",\n  "]\]}"
close $channel

# Mapping
set plan_file $output_dir/change/plan.json
if {[catch {exec python3 [file join [file dirname [info script]] .. scripts eco_map.py] \
    --situation $situation_file --liberty [lindex [corner_libraries slow] 0] \
    --margin $change_setup_margin --slew-limit $change_slew_limit \
    --candidates $change_candidate_groups --net-prefix $net_prefix --out $plan_file 2>@1} output]} {
  puts $output
  puts "eco: FAIL the patch can't be mapped onto spare gates"
  exit 1
}
puts $output
set channel [open $plan_file]
set plan [json::json2dict [read $channel]]
close $channel

# Connections. Spares, their tie nets and the moved loads' nets keep their
# wires here; the routing stages take the pins that each net lost or gained.
set changes [dict create]
set pin_shapes {}
proc note_change {net kind iterm} {
  dict lappend ::changes [$net getName] [list $kind [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {$kind eq "lost"} {
    note_shapes $net lost $iterm
  }
}

proc note_shapes {net kind iterm} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend ::pin_shapes [join [list [$net getName] $kind [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "\t"]
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    note_change $old lost $iterm
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  note_change $net gained $iterm
}

set new_nets [dict create]
proc plan_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::new_nets $name $net
  return $net
}

# A name that the base already holds would join the old net.
foreach gate [dict get $plan gates] {
  if {[$block findNet [dict get $gate output]] ne "NULL"} {
    error "eco: net [dict get $gate output] of the plan is in the database already; give the change another CHANGE_NAME"
  }
}
foreach gate [dict get $plan gates] {
  set inst [find_inst [dict get $gate spare]]
  $inst setDoNotTouch 0
  dict for {pin name} [dict get $gate inputs] {
    reconnect $inst $pin [plan_net $name]
  }
  set output [plan_net [dict get $gate output]]
  [$inst findITerm [dict get $gate out_pin]] connect $output
  note_change $output gained [$inst findITerm [dict get $gate out_pin]]
}
foreach move [dict get $plan moves] {
  reconnect [find_inst [dict get $move inst]] [dict get $move pin] [plan_net [dict get $move net]]
}

# Pins that stay on each net that lost one, so that pruning stops at them
dict for {name rows} $changes {
  if {[lsearch -index 0 $rows lost] < 0} {
    continue
  }
  foreach iterm [[find_net $name] getITerms] {
    note_shapes [find_net $name] kept $iterm
  }
}
set channel [open $output_dir/change/pin_shapes.tsv w]
puts $channel "net\tpin_kind\tinstance\tpin\tlayer\tx_min\ty_min\tx_max\ty_max"
puts $channel [join $pin_shapes "\n"]
close $channel

# Record of the mapped gates
set channel [open $output_dir/reports/change_gates.tsv w]
puts $channel "instance\tcell\tgroup\tfunction\tinputs\toutput\tx_um\ty_um\tfarthest_pin_um"
foreach gate [dict get $plan gates] {
  set inputs {}
  dict for {pin name} [dict get $gate inputs] {
    lappend inputs $pin=$name
  }
  lassign [dict get $gate pos] x y
  puts $channel [join [list [dict get $gate spare] [dict get $gate master] [dict get $gate group] \
    [dict get $gate function] [join $inputs ,] [dict get $gate output] $x $y [dict get $gate far_um]] "\t"]
}
close $channel

# Changed connections by net, for the routing stages
set channel [open $output_dir/change/connections.tsv w]
puts $channel "net\tchange\tinstance\tpin\tnew_net"
dict for {name rows} $changes {
  set new [expr {[dict exists $new_nets $name] ? 1 : 0}]
  foreach row $rows {
    lassign $row kind inst pin
    puts $channel [join [list $name $kind $inst $pin $new] "\t"]
  }
}
close $channel
puts "eco: [llength [dict get $plan gates]] spare gates, [llength [dict get $plan moves]] loads moved, \
  [dict size $changes] nets with changed pins, [dict size $new_nets] new"
write_db $output_dir/change/edit.odb
write_def $output_dir/change/edit.def
