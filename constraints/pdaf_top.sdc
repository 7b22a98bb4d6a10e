# pdaf_top timing constraints for the func, shift and capture modes

# mode
if {[info exists ::SIGNOFF_MODE]} {
    set ::pdaf_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set ::pdaf_mode $::env(SIGNOFF_MODE)
} else {
    set ::pdaf_mode func
}
if {$::pdaf_mode ni {func shift capture}} {
    error "pdaf_top.sdc: SIGNOFF_MODE is $::pdaf_mode, not func, shift or capture"
}
set func [expr {$::pdaf_mode eq "func"}]
set shift [expr {$::pdaf_mode eq "shift"}]
set capture [expr {$::pdaf_mode eq "capture"}]

# OCC clock mux, under either hierarchy separator
proc pdaf_occ_mux {occ} {
    foreach name [list $occ.u_clock_mux.u_mux $occ/u_clock_mux/u_mux] {
        set cells [get_cells -quiet $name]
        if {[llength $cells]} {
            return $cells
        }
    }
    error "pdaf_top.sdc: no clock mux u_mux in $occ"
}

# core clock, 125 MHz: the grade that the SRAMs' read at the slow corner allows.
# The setup uncertainty is 3% of the period.
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# readout clock
create_clock -name clk_rd -period 8.333 [get_ports clk_rd]
set_clock_uncertainty -setup 0.25 [get_clocks clk_rd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rd]

# register clock
if {$func} {
    create_clock -name clk_reg -period 20 [get_ports clk_reg]
    set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]
}

# scan clock
if {!$func} {
    create_clock -name scan_clk -period 40 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test straps
if {$func} {
    # Functional operation holds both test straps low.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_se]
} elseif {$shift} {
    # Shifting holds test_mode and test_se high.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_se]
} else {
    # Capture holds test_mode high and test_se low.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_se]
}

# OCC clock selects
set occ_muxes [list [pdaf_occ_mux u_occ_core] [pdaf_occ_mux u_occ_rd]]
foreach mux $occ_muxes {
    # The select comes from a synchroniser flop on the raw clock, so the
    # constant on test_mode and test_se stops there. We hold the mux select
    # pin itself, high for scan_clk in shift and low otherwise.
    set_case_analysis $shift [get_pins [get_full_name $mux]/S]
}
if {$shift} {
    # The timer's clock network ignores case analysis, so we also disable
    # the idle clock's arc to keep clk_core and clk_rd off the shift registers.
    set_disable_timing -from A0 -to X $occ_muxes
}
if {$capture} {
    # Same for scan_clk, which must stay off the capture registers.
    set_disable_timing -from A1 -to X $occ_muxes
}

# idle clock ports
if {$func} {
    # scan_clk is idle in func and reaches only deselected mux inputs, so
    # we hold it low rather than give it a port delay.
    set_case_analysis 0 [get_ports scan_clk]
} else {
    # clk_reg is idle in test and reaches only the deselected input of the
    # clk_reg mux, so we hold it low rather than give it a port delay.
    set_case_analysis 0 [get_ports clk_reg]
}

# inputs that a mode ignores
set pixel_inputs [get_ports {pix_valid pix_tag[*] pix_data[*]}]
set stream_inputs [get_ports crv_ready]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set scan_inputs [get_ports test_si[*]]
if {$shift} {
    # Every flop takes its scan input while test_se is high, so the
    # functional inputs are ignored. We hold them to leave them untimed.
    set_case_analysis 0 [concat $pixel_inputs $stream_inputs $register_inputs]
} else {
    # The scan inputs matter only while test_se is high, so we hold them.
    set_case_analysis 0 $scan_inputs
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# outside trees
# The readout's, the packer's and the register master's trees are built to
# 2.7 ns at the slow corner, and scale to the typical and fast corners as this
# block's clk_core tree does. Every budget below counts from a reference
# register near this block's mean arrival, which is earlier, so the input
# maximum gains the outside tree's lag and the output minimum loses it. The
# lag is taken against the reference's late edge at each loaded corner, and
# with several corners loaded the largest one serves them all. Before the
# tree both sides are ideal and the lag is zero.
set outside_insertion {slow 2.70 typical 1.73 fast 1.13}

proc pdaf_corner_role {corner} {
    set role $corner
    foreach name {::SIGNOFF_ROLE ::env(SIGNOFF_ROLE) ::pdaf_stage_corner} {
        if {$corner ni {slow typ fast} && [info exists $name]} {
            set role [set $name]
            break
        }
    }
    if {$role eq "typ"} {
        set role typical
    }
    if {$role ni {slow typical fast}} {
        error "pdaf_top.sdc: no corner role for corner $corner"
    }
    return $role
}

proc pdaf_outside_lag {clock words} {
    if {[llength $words] < 4} {
        return 0.0
    }
    set vertex [lindex [[lindex $words 3] vertices] 0]
    set lag 0.0
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
        lassign $key name corner
        if {$name ne $clock} {
            continue
        }
        set outside [dict get $::outside_insertion [pdaf_corner_role $corner]]
        set lag [expr {max($lag, $outside - [sta::time_sta_ui $seconds])}]
    }
    return [format %.3f $lag]
}

# pixel input, clk_rd
if {!$shift} {
    set outside [at_mean_arrival clk_rd]
    set lag [pdaf_outside_lag clk_rd $outside]
    set_input_delay {*}$outside -max [expr {3.8 + $lag}] $pixel_inputs
    set_input_delay {*}$outside -min 0.0 $pixel_inputs
}

# curve stream, clk_core
set stream_outputs [get_ports {crv_valid crv_data[*] crv_last}]
if {$shift} {
    set outside [at_mean_arrival scan_clk]
    set_output_delay {*}$outside -max 16.0 $stream_outputs
    set_output_delay {*}$outside -min 0.0 $stream_outputs
    # The stream outputs toggle with the shifted data and nobody samples them.
    set_false_path -to $stream_outputs
} else {
    set outside [at_mean_arrival clk_core]
    set lag [pdaf_outside_lag clk_core $outside]
    set_input_delay {*}$outside -max [expr {4.2 + $lag}] $stream_inputs
    set_input_delay {*}$outside -min 0.0 $stream_inputs
    set_output_delay {*}$outside -max 4.2 $stream_outputs
    set_output_delay {*}$outside -min [expr {-$lag}] $stream_outputs
}

# register port, clk_reg (scan_clk through the clk_reg mux in test)
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
if {$shift} {
    set outside [at_mean_arrival scan_clk]
    set_output_delay {*}$outside -max 16.0 $register_outputs
    set_output_delay {*}$outside -min 0.0 $register_outputs
    # The register outputs toggle with the shifted data and nobody samples them.
    set_false_path -to $register_outputs
} else {
    # In capture the tester drives the port on scan_clk, which has no stated
    # outside tree, so only func takes the lag.
    set register_clock [expr {$func ? "clk_reg" : "scan_clk"}]
    set outside [at_mean_arrival $register_clock]
    set lag [expr {$func ? [pdaf_outside_lag clk_reg $outside] : 0.0}]
    set_input_delay {*}$outside -max [expr {8.0 + $lag}] $register_inputs
    set_input_delay {*}$outside -min 0.0 $register_inputs
    set_output_delay {*}$outside -max 8.0 $register_outputs
    set_output_delay {*}$outside -min [expr {-$lag}] $register_outputs
}

# scan chains, scan_clk
# Chains 0 to 5 hold clk_core flops, chain 6 clk_rd flops and chain 7 clk_reg
# flops, so outside shift each scan output takes the clock of its chain.
set core_scan_outputs [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5]}]
set rd_scan_outputs [get_ports test_so[6]]
set reg_scan_outputs [get_ports test_so[7]]
set scan_outputs [concat $core_scan_outputs $rd_scan_outputs $reg_scan_outputs]
if {$shift} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 16.0 $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max 16.0 $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
} else {
    set reg_chain_clock [expr {$func ? "clk_reg" : "scan_clk"}]
    foreach {outputs clock} [list $core_scan_outputs clk_core $rd_scan_outputs clk_rd $reg_scan_outputs $reg_chain_clock] {
        set outside [at_mean_arrival $clock]
        set_output_delay {*}$outside -max 16.0 $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}
if {$func} {
    # The scan outputs show the chain ends, which nobody samples in func.
    set_false_path -to $scan_outputs
}
if {$capture} {
    # The tester strobes test_so only while shifting, so the chain ends
    # that clk_core and clk_rd launch in capture have no target.
    set_false_path -to [concat $core_scan_outputs $rd_scan_outputs]
}

# resets and OCC capture enables
set reset_clocks [list clk_core clk_rd [expr {$func ? "clk_reg" : "scan_clk"}]]
foreach port {rst_core_n rst_rd_n rst_reg_n} clock $reset_clocks {
    set_input_delay 0.0 -clock $clock [get_ports $port]
}
set_input_delay 0.0 -clock clk_core [get_ports test_occ_core]
set_input_delay 0.0 -clock clk_rd [get_ports test_occ_rd]
set asynchronous_inputs [get_ports {rst_core_n rst_rd_n rst_reg_n test_occ_core test_occ_rd}]
# These inputs are asynchronous. The resets reach the reset synchronisers,
# the OCC flops and, through the test bypass, every flop. The capture
# enables reach only the OCC synchronisers on the raw clocks. The zero
# delays above only give each a clock. We bound them to 7.5 ns, one period
# of the fastest functional clock (clk_core, 8.0 ns) less the 0.5 ns by which
# two domains' insertion delays can differ, and cut hold.
set pdaf_crossing_bound 7.5
set_max_delay $pdaf_crossing_bound -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# clock crossings
proc pdaf_crossing {from to bound} {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

if {$func} {
    # Each crossing is a synchronised level or data held by a synchronised
    # handshake. We bound each one to 7.5 ns, one period of the faster clock
    # of the pair (at most clk_core's 8.0 ns) less the 0.5 ns by which the two
    # domains' insertion delays can differ, since the bound ignores clock
    # latency. A level then reaches its first stage within one receiving
    # cycle and held data settles before its request is seen.
    pdaf_crossing clk_rd clk_core $pdaf_crossing_bound
    pdaf_crossing clk_core clk_rd $pdaf_crossing_bound
    pdaf_crossing clk_reg clk_core $pdaf_crossing_bound
    pdaf_crossing clk_core clk_reg $pdaf_crossing_bound
    pdaf_crossing clk_reg clk_rd $pdaf_crossing_bound
    pdaf_crossing clk_rd clk_reg $pdaf_crossing_bound
}

if {$capture} {
    # The domains capture in turn, so the crossings carry no at-speed
    # target. We keep the functional 7.5 ns bound on them and cut hold.
    pdaf_crossing clk_rd clk_core $pdaf_crossing_bound
    pdaf_crossing clk_core clk_rd $pdaf_crossing_bound
    pdaf_crossing scan_clk clk_core $pdaf_crossing_bound
    pdaf_crossing clk_core scan_clk $pdaf_crossing_bound
    pdaf_crossing scan_clk clk_rd $pdaf_crossing_bound
    pdaf_crossing clk_rd scan_clk $pdaf_crossing_bound
}
