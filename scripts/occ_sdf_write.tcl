# SDF of the final database at one corner, for the timed OCC simulation

source [file join [file dirname [info script]] .. flow stage.tcl]

set input_db [stage_env PDAF_IN_DB build/flow/6_final.odb]
set corner [stage_env PDAF_CORNER slow]
set spef [stage_env PDAF_SPEF [file rootname $input_db]_$corner.spef]
set sdf [stage_env PDAF_SDF build/flow/6_final_$corner.sdf]

load_stage $input_db $corner
read_spef $spef
report_parasitic_annotation -report_unannotated

# One mode is enough, because write_sdf also writes the arcs that the mode's
# constants disable (the OCC mux select and scan_clk arcs in func).
read_mode_sdc func
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 -no_timestamp $sdf
puts "wrote $sdf ($corner, [file tail $spef])"
