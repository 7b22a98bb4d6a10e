# Picture of the changed area: the used spare cells, the unused spares of the
# groups that served, the new nets and the nets that gained a branch, each in
# a highlight colour of its own over the placed cells.
set database [expr {[info exists ::env(PDAF_DB)] ? $::env(PDAF_DB) : "build/change/flow/6_final.odb"}]
set image [expr {[info exists ::env(PDAF_IMAGE)] ? $::env(PDAF_IMAGE) : "build/change/flow/reports/change.png"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# used spares, the rest of their groups, and a frame around them
set used {}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name] && ![string match *_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used $name
        regexp {^(spare_g\d+_)} $name -> prefix
        lappend groups $prefix
      }
    }
  }
}
if {[llength $used] == 0} {
  error "change image: no used spare in $database"
}
set unused {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix [lsort -unique $groups] {
    if {[string match $prefix* $name] && $name ni $used} {
      lappend unused $name
    }
  }
}
set added {}

# new nets and the nets that gained a branch, from the change's connections
set new_nets {}
set branched {}
set connections [expr {[info exists ::env(PDAF_CHANGE_DIR)] ? "$::env(PDAF_CHANGE_DIR)/connections.tsv" : ""}]
if {$connections ne "" && [file exists $connections]} {
  set channel [open $connections]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] net change - - new
    if {$new} {
      lappend new_nets $net
    } elseif {$change eq "gained" && ![string match spare_g* $net]} {
      lappend branched $net
    }
  }
  close $channel
}
set new_nets [lsort -unique $new_nets]
set branched [lsort -unique $branched]
set xs {}
set ys {}
foreach name [concat $used $added] {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {60 * $dbu}]
set frame [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "change image: used spares $used, [llength $unused] unused in their groups, [llength $new_nets] new nets, [llength $branched] nets with a branch, frame $frame um"

gui::show [join [list \
  {gui::set_display_controls "Shape Types/Routing/*" visible false} \
  {gui::set_display_controls "Misc/Instances/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Detailed view" visible true} \
  {*}[lmap name $used {string cat "select -type Inst -name {$name} -highlight 0"}] \
  {*}[lmap name $unused {string cat "select -type Inst -name {$name} -highlight 3"}] \
  {*}[lmap net $new_nets {string cat "select -type Net -name {$net} -highlight 4"}] \
  {*}[lmap net $branched {string cat "select -type Net -name {$net} -highlight 5"}] \
  "gui::zoom_to $frame" \
  "save_image -width 640 -area {$frame} $image"] "; "] false
