# Picture of the changed area of release 1.2: the used spare cells in yellow,
# the new cells in red and the new nets in cyan over the placed cells.
set database [expr {[info exists ::env(PDAF_DB)] ? $::env(PDAF_DB) : "build/saturate/flow/6_final.odb"}]
set image [expr {[info exists ::env(PDAF_IMAGE)] ? $::env(PDAF_IMAGE) : "build/saturate/flow/reports/change.png"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# used spares and new cells, and a frame around them
set used {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name] && ![string match *_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used $name
      }
    }
  } elseif {[string match eco_sat_cell_* $name]} {
    lappend added $name
  }
}
if {[llength $used] + [llength $added] == 0} {
  error "change image: no used spare and no new cell in $database"
}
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
puts "change image: used spares $used, new cells $added, frame $frame um"

gui::show [join [list \
  {gui::set_display_controls "Shape Types/Routing/*" visible false} \
  {gui::set_display_controls "Misc/Instances/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Detailed view" visible true} \
  "select -type Inst -name {[join $used { }]} -highlight 1" \
  "select -type Inst -name eco_sat_cell_* -highlight 0" \
  "select -type Net -name eco_sat_* -highlight 5" \
  "gui::zoom_to $frame" \
  "save_image -width 640 -area {$frame} $image"] "; "] false
