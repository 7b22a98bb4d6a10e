# Bad input for the spares check: the east region's groups moved to the west edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g*_east_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x / 10}] $y
  }
}
