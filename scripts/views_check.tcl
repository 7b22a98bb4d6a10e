# Own check of the hand-off views against the final database

source [file join [file dirname [info script]] .. flow stage.tcl]

set database [stage_env PDAF_DB build/flow/6_final.odb]
set output_dir [stage_env PDAF_OUT_DIR build/flow]
set views_dir [stage_env PDAF_VIEWS_DIR $output_dir/views]
set work_dir [stage_env PDAF_WORK_DIR $output_dir/views_check]
set report_file [stage_env PDAF_VIEWS_REPORT ""]
set threads [stage_env PDAF_THREADS 2]
set tolerance_pct 2.0

# A difference is taken against the block's value, or against this floor when the
# block's value is smaller, so no arc is held to less than 2 ps.
set floor_ns 0.1

set design pdaf_top
set modes {func shift capture}
set corners {slow typ fast}

# Arcs compared in each mode, as kind, port and clock. Shift leaves only the scan
# ports timed. There test_si[5] has the largest hold requirement of the scan inputs
# and test_so[3] one of the shortest clock-to-output delays at the fast corner.
# write_timing_model gives an output one clock-to-output arc, from its longest
# path, so output_min holds that arc against the block's shortest path.
set arcs {
  func {
    setup pix_data[0] clk_rd
    hold pix_valid clk_rd
    hold crv_ready clk_core
    output_max crv_data[0] clk_core
    output_min crv_valid clk_core
    output_min reg_ack clk_reg
  }
  capture {
    setup reg_wdata[0] scan_clk
    hold pix_valid clk_rd
    hold crv_ready clk_core
    output_max reg_rdata[0] scan_clk
    output_min crv_valid clk_core
    output_min reg_ack scan_clk
  }
  shift {
    setup test_si[0] scan_clk
    hold test_si[5] scan_clk
    output_max test_so[0] scan_clk
    output_min test_so[3] scan_clk
  }
}

proc result {args} {
  puts "result [join $args { }]"
}

proc nanoseconds {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

set part [stage_env PDAF_CHECK_PART ""]

# Abstract: the die's size and the block's pins
if {$part eq "lef"} {
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $work_dir/ports.txt w]
  foreach bterm [$block getBTerms] {
    puts $channel "[$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    dict set block_pins [$bterm getName] [$bterm getIoType]
  }
  close $channel
  read_lef -library $views_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    result lef fail "no macro $design"
    exit 0
  }
  set die_size [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  set lef_size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  result lef size $lef_size $die_size
  set lef_pins {}
  set shapeless {}
  foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] [$mterm getIoType]
    if {[llength [$mterm getMPins]] == 0} {
      lappend shapeless [$mterm getName]
    }
  }
  set missing {}
  set turned {}
  dict for {name direction} $block_pins {
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lef_pins $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $lef_pins] {
    if {![dict exists $block_pins $name]} {
      lappend extra $name
    }
  }
  result lef pins [dict size $lef_pins] [dict size $block_pins] \
    missing [llength $missing] extra [llength $extra] direction [llength $turned] shapeless [llength $shapeless] \
    [lrange [concat $missing $extra $turned $shapeless] 0 4]
  exit 0
}

# Hand-off SDC: read alone, it must give the constraints the project's SDC gave
if {$part eq "sdc"} {
  set mode $::env(PDAF_MODE)
  load_stage $database $corners
  read_sdc $views_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $work_dir/written_$mode.sdc
  exit 0
}

# The block's own timing in one mode and corner, from the database with its SPEF.
# Derates are left out, as write_timing_model sets them aside.
if {$part eq "block"} {
  set mode $::env(PDAF_MODE)
  set corner $::env(PDAF_CORNER)
  load_stage $database $corner
  read_spef $output_dir/6_final_$corner.spef

  # The hand-off SDC less set_driving_cell, as the models were written
  set channel [open $views_dir/${design}_$mode.sdc r]
  set constraints [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
  close $channel
  set channel [file tempfile model_sdc views_check.sdc]
  puts $channel [join $constraints "\n"]
  close $channel
  read_sdc $model_sdc
  file delete $model_sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate

  # Input constraint: data delay from the port against the capture clock's
  # latency and the check, the binding register path taken
  proc input_constraint {port clock edge path_delay} {
    set worst ""
    foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} {
        continue
      }
      set path [$path_end path]
      set data_delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
      if {$path_delay eq "max"} {
        set value [expr {$data_delay - [$path_end target_clk_delay] + [$path_end margin]}]
      } else {
        set value [expr {[$path_end target_clk_delay] - $data_delay + [$path_end margin]}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    return $worst
  }

  # Clock-to-output: arrival at the port from the clock's rising edge
  proc output_arrival {port clock edge path_delay} {
    set extreme ""
    foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                        -path_delay $path_delay -group_path_count 100] {
      set value [$path_end data_arrival_time]
      if {$extreme eq "" || ($path_delay eq "max" ? $value > $extreme : $value < $extreme)} {
        set extreme $value
      }
    }
    return $extreme
  }

  foreach {kind port clock} [dict get $::arcs $mode] {
    foreach edge {rise fall} {
      switch $kind {
        setup { set value [input_constraint $port $clock $edge max] }
        hold { set value [input_constraint $port $clock $edge min] }
        output_max { set value [output_arrival $port $clock $edge max] }
        output_min { set value [output_arrival $port $clock $edge min] }
      }
      result block $kind $port $edge [expr {$value eq "" ? "none" : [nanoseconds $value]}]
    }
  }
  exit 0
}

# Driver: each part in a session of its own, then the comparison
set rows {}
set failed 0
proc row {verdict what detail} {
  lappend ::rows [format "%-4s  %-28s  %s" $verdict $what $detail]
  if {$verdict ne "pass"} {
    set ::failed 1
  }
}

proc run_part {tool script environment} {
  foreach {name value} $environment {
    set ::env($name) $value
  }
  if {$tool eq "sta"} {
    set command [list sta -no_init -no_splash -exit $script]
  } else {
    set command [list openroad -threads $::threads -no_init -no_splash -exit $script]
  }
  set status [catch {exec {*}$command 2>@1} output]
  foreach {name value} $environment {
    unset ::env($name)
  }
  set results {}
  foreach line [split $output "\n"] {
    if {[regexp {^result (.*)$} $line -> words]} {
      lappend results $words
    }
  }
  return [list $status $output $results]
}

file mkdir $work_dir

# files
set expected [list $design.gds $design.lef $design.v ${design}_clocks.rpt manifest.txt]
foreach corner $corners {
  lappend expected ${design}_$corner.spef
}
foreach mode $modes {
  lappend expected ${design}_$mode.sdc
  foreach corner $corners {
    lappend expected ${design}_${mode}_$corner.lib
  }
}
set absent {}
foreach name $expected {
  if {![file exists $views_dir/$name] || [file size $views_dir/$name] == 0} {
    lappend absent $name
  }
}
row [expr {[llength $absent] ? "FAIL" : "pass"}] "files" \
  [expr {[llength $absent] ? "missing or empty: [join $absent {, }]" : "[llength $expected] views in $views_dir"}]
if {[file exists $views_dir/$design.gds] && [file exists $output_dir/6_final.gds]} {
  set same [expr {[exec sha256sum $views_dir/$design.gds | cut -d " " -f 1] eq [exec sha256sum $output_dir/6_final.gds | cut -d " " -f 1]}]
  row [expr {$same ? "pass" : "FAIL"}] "gds" [expr {$same ? "same as 6_final.gds" : "differs from 6_final.gds"}]
}

# abstract
lassign [run_part openroad [info script] [list PDAF_CHECK_PART lef]] status output results
set lef_size ""
foreach words $results {
  switch [lindex $words 1] {
    size {
      set lef_size [lrange $words 2 4]
      set die_size [lrange $words 5 7]
      row [expr {$lef_size eq $die_size ? "pass" : "FAIL"}] "lef size" "[join $lef_size] um, die [join $die_size] um"
    }
    pins {
      lassign [lrange $words 2 end] count block_count - missing - extra - turned - shapeless
      set names [lrange $words 12 end]
      set clean [expr {$count == $block_count && $missing + $extra + $turned + $shapeless == 0}]
      row [expr {$clean ? "pass" : "FAIL"}] "lef pins" \
        "$count of $block_count, missing $missing, extra $extra, direction $turned, without shapes $shapeless [join $names]"
    }
    fail {
      row FAIL "lef" [lrange $words 2 end]
    }
  }
}
if {$status != 0 || $lef_size eq ""} {
  row FAIL "lef session" [lindex [split [string trim $output] "\n"] end]
}

# Ports of the block, for the Liberty check and the wrapper netlist
set block_ports {}
set supply_ports {}
if {[file exists $work_dir/ports.txt]} {
  set channel [open $work_dir/ports.txt r]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name direction type
    dict set block_ports $name [dict get {INPUT input OUTPUT output INOUT inout} $direction]
    if {$type in {POWER GROUND}} {
      lappend supply_ports $name
    }
  }
  close $channel
}

# The wrapper instantiates the model with every port of the block, bit by bit.
set wrapper_ports {}
set declarations {}
set connections {}
set buses {}
dict for {name direction} $block_ports {
  if {$name in $supply_ports} {
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    lappend wrapper_ports $name
    lappend declarations "  $direction $name;"
    lappend connections "    .${name}(${name})"
  }
}
dict for {bus bits} $buses {
  set high [tcl::mathfunc::max {*}$bits]
  set low [tcl::mathfunc::min {*}$bits]
  lappend wrapper_ports $bus
  lappend declarations "  [dict get $bus_direction $bus] \[$high:$low\] $bus;"
  lappend connections "    .${bus}(${bus})"
}
set channel [open $work_dir/wrapper.v w]
puts $channel "module ${design}_wrapper ([join $wrapper_ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

# hand-off SDC
foreach mode $modes {
  set handoff $views_dir/${design}_$mode.sdc
  if {![file exists $handoff]} {
    continue
  }
  set channel [open $handoff r]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s} $text]} {
    row FAIL "sdc $mode" "sources another file"
  }
  file delete $work_dir/written_$mode.sdc
  lassign [run_part openroad [info script] [list PDAF_CHECK_PART sdc PDAF_MODE $mode]] status output results
  set reference $output_dir/reports/views_written_$mode.sdc
  if {$status != 0 || ![file exists $work_dir/written_$mode.sdc] || ![file exists $reference]} {
    row FAIL "sdc $mode" "not read: [lindex [split [string trim $output] "\n"] end]"
    continue
  }
  set same [expr {[exec cat $work_dir/written_$mode.sdc] eq [exec cat $reference]}]
  set exceptions [regexp -all -line {^set_(false_path|max_delay|case_analysis|disable_timing)} $text]
  set comments [regexp -all -line {^#} $text]
  row [expr {$same ? "pass" : "FAIL"}] "sdc $mode" \
    "[expr {$same ? "reads as the project's SDC" : "differs from the project's SDC as read"}], $exceptions exceptions, $comments comment lines"
}

# Liberty models, against the block in the same mode and corner
set compared 0
set worst_difference 0.0
set worst_label none
foreach mode $modes {
  foreach corner $corners {
    set lib $views_dir/${design}_${mode}_$corner.lib
    if {![file exists $lib]} {
      continue
    }
    set mode_arcs [dict get $arcs $mode]
    lassign [run_part sta [file join [file dirname [info script]] views_check_model.tcl] \
      [list PDAF_LIB $lib PDAF_WRAPPER $work_dir/wrapper.v PDAF_DESIGN $design PDAF_ARCS $mode_arcs]] \
      status output results
    set warnings [regexp -all -inline -line {^.*(?:Warning|Error|warning|error).*$} $output]
    set model_ports {}
    set model {}
    foreach words $results {
      switch [lindex $words 0] {
        port { dict set model_ports [lindex $words 1] [lindex $words 2] }
        model { dict set model [lrange $words 1 3] [lindex $words 4] }
      }
    }
    set problems {}
    if {$status != 0} {
      lappend problems "sta exit $status"
    }
    if {[llength $warnings]} {
      lappend problems "[llength $warnings] warnings ([string trim [lindex $warnings 0]])"
    }
    dict for {name direction} $block_ports {
      if {![dict exists $model_ports $name]} {
        lappend problems "no port $name"
      } elseif {$name ni $supply_ports && [dict get $model_ports $name] ne $direction} {
        lappend problems "$name is [dict get $model_ports $name]"
      }
    }
    foreach name [dict keys $model_ports] {
      if {![dict exists $block_ports $name]} {
        lappend problems "extra port $name"
      }
    }
    row [expr {[llength $problems] ? "FAIL" : "pass"}] "lib ${mode}_$corner" \
      [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "[dict size $model_ports] ports, read without warnings"}]

    lassign [run_part openroad [info script] [list PDAF_CHECK_PART block PDAF_MODE $mode PDAF_CORNER $corner]] \
      status output results
    set block {}
    foreach words $results {
      dict set block [lrange $words 1 3] [lindex $words 4]
    }
    if {$status != 0} {
      row FAIL "block ${mode}_$corner" "session failed: [lindex [split [string trim $output] "\n"] end]"
    }
    foreach {kind port clock} $mode_arcs {
      foreach edge {rise fall} {
        set key [list $kind $port $edge]
        set label "[string map {_ " "} $kind] $port $edge ($clock)"
        set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
        set block_value [expr {[dict exists $block $key] ? [dict get $block $key] : "none"}]
        if {![string is double -strict $model_value] || ![string is double -strict $block_value]} {
          row FAIL "arc ${mode}_$corner" "$label: model $model_value, block $block_value"
          continue
        }
        set difference [expr {abs($model_value - $block_value) / max(abs($block_value), $floor_ns) * 100}]
        set verdict [expr {$difference <= $tolerance_pct ? "pass" : "FAIL"}]
        row $verdict "arc ${mode}_$corner" [format "%-40s model %8.4f  block %8.4f ns  %6.2f%%" \
          $label $model_value $block_value $difference]
        incr compared
        if {$difference > $worst_difference} {
          set worst_difference $difference
          set worst_label "${mode}_$corner $label"
        }
      }
    }
  }
}

# Every arc of every mode and corner must have been compared.
set expected_arcs 0
foreach mode $modes {
  incr expected_arcs [expr {[llength [dict get $arcs $mode]] / 3 * 2 * [llength $corners]}]
}
row [expr {$compared == $expected_arcs && $worst_difference <= $tolerance_pct ? "pass" : "FAIL"}] "arcs" \
  [format "%d of %d compared, worst %.2f%% (%s), tolerance %.1f%% of the block's value or of %.3f ns" \
     $compared $expected_arcs $worst_difference $worst_label $tolerance_pct $floor_ns]

set text [join [concat [list "views  $views_dir" "database  $database" ""] $rows] "\n"]
puts $text
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel $text
  close $channel
}
if {$failed} {
  puts "views check: FAIL"
  exit 1
}
puts "views check: pass"
exit 0
