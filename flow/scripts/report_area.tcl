# A picture of one area of a stage's database, with its wires and the
# router's violations that the database holds: make area-picture-vdec_top
# AREA_STAGE=6_final AREA_BOX="x1 y1 x2 y2"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(AREA_STAGE).odb $::env(AREA_STAGE).sdc
if {![gui::enabled]} { utl::error FLW 895 "The picture needs the GUI (openroad -gui)" }
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# The router's violations that the database holds, as the final stage's
# pictures show them
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  gui::select_marker_category $markers
  utl::info FLW 896 "[$markers getMarkerCount] router violations shown"
}
save_image -area $::env(AREA_BOX) -width 960 $::env(AREA_IMAGE)
