# Bad input for the spares check: one tie net of a spare group no longer
# dont_touch
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_g*_tielo_* [$inst getName]] && ![string match spare_g*_tiehi_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    puts "spares case: dont_touch lifted from [$net getName]"
    $net setDoNotTouch 0
    return
  }
}
error "spares case: no dont_touch tie net"
