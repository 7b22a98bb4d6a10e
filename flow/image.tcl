# Layout picture of the placed design, or with IMAGE_STAGE=routed of the final one.
# The spare cells (spare_*), where there are any, are highlighted in yellow.
source $::env(FLOW_DIR)/common.tcl
set routed [expr {[info exists ::env(IMAGE_STAGE)] && $::env(IMAGE_STAGE) eq "routed"}]
read_db [expr {$routed ? "$build/6_final.odb" : "$build/7_detail_place.odb"}]
gui::show [join [list \
  "gui::set_display_controls {Shape Types/Routing/*} visible [expr {$routed}]" \
  {gui::set_display_controls "Misc/Instances/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Detailed view" visible true} \
  {if {[llength [get_cells -quiet spare_*]] > 0} {select -type Inst -name spare_* -highlight 1}} \
  {gui::fit} \
  "save_image -width 640 $build/reports/[expr {$routed ? {routed} : {placed}}].png"] "; "] false
