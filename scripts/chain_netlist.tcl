# Verilog netlist of a stitched database, and a copy with a clock-to-Q delay for simulation

read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set out $::env(CHAIN_OUT)

# physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

# Verilog keeps instances and nets in one name space, and the clock tree's
# buffers share their output net's name, so we rename them in this session only.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name "${name}_cell"
    while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $inst rename $new_name
    incr renamed
  }
}
puts "netlist: $renamed instances renamed apart from their nets"

# scan flops, the spares apart
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

# A spare scan flop stays off the chains with its scan enable tied low. One
# named as a spare but wired otherwise counts with the chain flops.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]] && [tied_low [$inst findITerm SCE]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "netlist: $scan_flops scan flops"
puts "netlist: $spare_flops spare scan flops off the chains"

write_verilog -remove_cells $physical $out/netlist.v

# The kit's models change Q in the same instant as the clock, so a flop behind a
# deeper clock branch would take its neighbour's new value. The simulation copy
# gives every flop 0.1 ns from clock to Q, outside the cell.
set channel [open $out/netlist.v]
set statements [split [read $channel] ";"]
close $channel
set wires {}
set delays {}
set flops 0
set statements [lmap statement $statements {
  if {[regexp {^\s*sg13g2_s?df\w+\s} $statement] && [regexp {\.Q\((.+?)\)} $statement -> q_net]} {
    lappend wires " wire flop_q_$flops;"
    lappend delays " assign #0.1 [string trim $q_net] = flop_q_$flops;"
    regsub {\.Q\((.+?)\)} $statement ".Q(flop_q_$flops)" statement
    incr flops
  }
  set statement
}]
set header "[lindex $statements 0];\n[join $wires \n]"
set text [join [lreplace $statements 0 0 $header] ";"]
set end [string last "endmodule" $text]
set channel [open $out/netlist_delayed.v w]
puts -nonewline $channel "[string range $text 0 [expr {$end - 1}]][join $delays \n]\n[string range $text $end end]"
close $channel
puts "netlist: $flops flops given a clock-to-Q delay"
