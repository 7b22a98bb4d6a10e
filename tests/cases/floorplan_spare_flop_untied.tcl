# Bad input for the floorplan check: one spare scan flop's scan enable taken off
# its tie cell, so the flop is no longer a spare off the chains and must be
# reported as a scan flop on no chain
set source $::env(CASE_SOURCE)
set target $::env(CASE_TARGET)
read_db $source
set done 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g*_10 [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
    set net [[$inst findITerm SCE] getNet]
    $net setDoNotTouch 0
    [$inst findITerm SCE] disconnect
    $net setDoNotTouch 1
    puts "case: [$inst getName]/SCE disconnected"
    set done 1
    break
  }
}
if {!$done} {
  error "case: no spare scan flop found"
}
file mkdir [file dirname $target]
write_db $target
