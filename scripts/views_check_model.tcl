# Ports and arcs of one Liberty model, timed by sta through a wrapper netlist

set lib $env(PDAF_LIB)
set design $env(PDAF_DESIGN)
set arcs $env(PDAF_ARCS)

read_liberty $lib
foreach port [get_lib_pins */$design/*] {
  if {![$port is_bus]} {
    puts "result port [get_name $port] [get_property $port direction]"
  }
}

read_verilog $env(PDAF_WRAPPER)
link_design ${design}_wrapper

# The wrapper's clocks are propagated, as at a top with its tree built. With ideal
# clocks sta takes the model's clock tree path off every arc. No uncertainty is
# set, so a setup arc is the period less the slack and a hold arc the negated slack.
set period 100.0
set clocks {}
foreach {kind port clock} $arcs {
  if {$clock ni $clocks} {
    create_clock -name $clock -period $period [get_ports $clock]
    lappend clocks $clock
  }
}
set_propagated_clock [all_clocks]
foreach {kind port clock} $arcs {
  if {$kind in {setup hold}} {
    set_input_delay 0 -add_delay -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -add_delay -clock $clock [get_ports $port]
    set_load 0.020 [get_ports $port]
  }
}

# Each arc only against its own clock, so a missing arc is never stood in for by
# another clock's
foreach {kind port clock} $arcs {
  foreach edge {rise fall} {
    switch $kind {
      setup {
        set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                                -path_delay max] 0]
        set value [expr {$path_end eq "" ? "" : $period - [$path_end slack] * 1e9}]
      }
      hold {
        set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                                -path_delay min] 0]
        set value [expr {$path_end eq "" ? "" : -[$path_end slack] * 1e9}]
      }
      output_max - output_min {
        set path_end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                                -path_delay [expr {$kind eq "output_max" ? "max" : "min"}]] 0]
        set value [expr {$path_end eq "" ? "" : [$path_end data_arrival_time] * 1e9}]
      }
    }
    if {$value eq ""} {
      puts "result model $kind $port $edge none"
    } else {
      puts [format "result model %s %s %s %.5f" $kind $port $edge $value]
    }
  }
}
