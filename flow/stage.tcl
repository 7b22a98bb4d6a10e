# Shared loading and clock-tree queries for the stages after placement

proc stage_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::platform_dir [stage_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set ::sram_dir [stage_env SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set ::sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Liberty by corner
proc corner_libraries {corner} {
  switch $corner {
    slow {
      set cells $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      set suffix slow_1p08V_125C
    }
    fast {
      set cells $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      set suffix fast_1p32V_m55C
    }
    typ {
      set cells $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      set suffix typ_1p20V_25C
    }
    default {
      error "unknown corner $corner"
    }
  }
  set libraries [list $cells]
  foreach master $::sram_masters {
    lappend libraries $::sram_dir/lib/${master}_${suffix}.lib
  }
  return $libraries
}

proc load_stage {odb corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
      }
    }
  } else {
    # The SDC's port budgets look up the outside trees by corner.
    set ::pdaf_stage_corner $corners
    foreach library [corner_libraries $corners] {
      read_liberty $library
    }
  }
  read_db $odb
  source $::platform_dir/setRC.tcl
}

# The SDC picks its mode from a variable, as sign-off sets it.
proc read_mode_sdc {mode} {
  set name [stage_env PDAF_MODE_VARIABLE SIGNOFF_MODE]
  set ::env($name) $mode
  set ::$name $mode
  read_sdc [stage_env PDAF_SDC constraints/pdaf_top.sdc]
}

# Clock domains: port, root cell behind the port, clock in capture mode
set ::clock_domains {
  clk_core {port clk_core root {u_occ_core?u_clock_mux?u_mux} capture clk_core insertion 2.7}
  clk_rd   {port clk_rd   root {u_occ_rd?u_clock_mux?u_mux}   capture clk_rd   insertion 2.7 floor 2.2}
  clk_reg  {port clk_reg  root {u_clk_reg_mux?u_mux}          capture scan_clk}
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc domain_root_net {domain} {
  set root [find_instance [dict get $::clock_domains $domain root]]
  return [[output_iterm $root] getNet]
}

# Cells a clock passes through, and the input pins it passes by
proc clock_through_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 0
  }
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $cell]} {
    return [expr {$pin eq "A"}]
  }
  if {[regexp {^sg13g2_mux2_} $cell]} {
    return [expr {$pin in {A0 A1}}]
  }
  if {[regexp {^sg13g2_s?lgcp_} $cell]} {
    return [expr {$pin eq "CLK"}]
  }
  return 0
}

proc clock_sink_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [expr {$pin in {A_CLK B_CLK}}]
  }
  return [expr {$pin eq "CLK"}]
}

# Register and macro clock pins reached from a net, as {pin branch} pairs.
# A branch is the first cell behind the net, so each tap's subtree shows.
proc tree_sinks {net} {
  set sinks {}
  set queue {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend queue [list $iterm [[$iterm getInst] getName]]
    }
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] iterm branch
    set queue [lrange $queue 1 end]
    set inst [$iterm getInst]
    if {[clock_through_pin $iterm]} {
      set next [[output_iterm $inst] getNet]
      if {$next eq "NULL"} {
        continue
      }
      foreach load [$next getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [list $load $branch]
        }
      }
    } elseif {[clock_sink_pin $iterm]} {
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $branch]
    }
  }
  return $sinks
}

proc domain_clock {domain mode} {
  if {$mode eq "capture"} {
    return [dict get $::clock_domains $domain capture]
  }
  return [dict get $::clock_domains $domain port]
}

# Late arrival of the clock's rising edge at each pin, in ns, at one scene.
# Pins the clock does not reach are left out of the result.
proc clock_arrivals {pins clock scene} {
  sta::worst_slack_cmd max
  set edge_time [[sta::find_clock $clock] time rise]
  set arrivals {}
  foreach name $pins {
    set pin [sta::get_port_pin_error pin $name]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]} {
        continue
      }
      if {$path_clock ne $clock || ($scene ne "" && $path_scene ne $scene)} {
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e9}]
      if {![dict exists $arrivals $name] || $time > [dict get $arrivals $name]} {
        dict set arrivals $name $time
      }
    }
    $paths finish
  }
  return $arrivals
}

proc dict_min_max {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high]
}

# One line of insertion and skew for a domain in func mode
proc clock_summary {domain scene} {
  set pins {}
  foreach sink [tree_sinks [domain_root_net $domain]] {
    lappend pins [lindex $sink 0]
  }
  set values [dict values [clock_arrivals $pins $domain $scene]]
  lassign [dict_min_max $values] low high
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  puts [format "%-8s sinks %5d  min %.3f  mean %.3f  max %.3f  skew %.3f ns" \
    $domain [llength $values] $low $mean $high [expr {$high - $low}]]
}

# A net named like an instance is left without parasitics when its SPEF is read back,
# so such nets get a suffix before extraction.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr count
    }
  }
  puts "renamed $count nets that shared an instance's name"
}

# Hold at the SRAM inputs. The macros need up to 1 ns of hold on their data and
# address pins, and the stock hold repair puts its delay cells on nets that the
# long paths share (an accumulator's carry chain took four, 3 ns, on its way to
# A_DIN). Here each short pin gets its own delay cell, driving that pin alone, so
# only paths into that pin are slowed. Pins with less setup slack than the guard
# plus the cell's slow delay are left to the stock repair and counted. The caller
# legalises the new cells.
set ::hold_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.30
  sg13g2_dlygate4sd1_1 0.21
  sg13g2_buf_2 0.12
}
set ::macro_hold_count 0

proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

proc hold_cell_for {need} {
  foreach {cell delay} $::hold_cells {
    if {$delay <= $need} {
      return [list $cell $delay]
    }
  }
  return [lrange $::hold_cells end-1 end]
}

proc repair_macro_hold {label margin setup_guard rounds parasitics} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set inserted 0
    set held 0
    set worst ""
    foreach iterm [macro_input_pins] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold >= $margin} {
        continue
      }
      if {$worst eq "" || $hold < $worst} {
        set worst $hold
      }
      set setup [get_property $pin slack_max]
      lassign [hold_cell_for [expr {$margin - $hold}]] cell delay
      if {[string is double -strict $setup] && $setup - $delay < $setup_guard} {
        incr held
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set cell_name macro_hold_$::macro_hold_count
      incr ::macro_hold_count
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $cell_name -net_name ${cell_name}_net
      incr inserted
    }
    puts [format "%s macro hold round %d: worst %s ns, %d delay cells, %d pins left for lack of setup slack" \
      $label $round [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $inserted $held]
    if {$inserted == 0} {
      break
    }
  }
}

# Clock network: nets from the clock ports through buffers, delay cells, muxes
# and gates, and the cells that pass the clock, each as a dict by name
proc clock_network {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set cells [dict create]
  set queue {}
  foreach port {clk_core clk_rd clk_reg scan_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_through_pin $iterm]} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] $inst
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return [list $nets $cells]
}
