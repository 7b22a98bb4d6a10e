# Bad input for the spares check: a spare gate that drives a net, with its first
# input left open
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst getFirstOutput]
  if {![string match spare_g* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]
      || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      puts "spares case: [$inst getName]/[[$iterm getMTerm] getName] left open"
      $iterm disconnect
      return
    }
  }
}
error "spares case: no spare gate drives a net"
