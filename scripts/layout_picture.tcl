# ==============================================================================
# layout_picture.tcl : small picture of a routed database for the records
# ==============================================================================

# Run in the OpenROAD GUI without a display:
#   QT_QPA_PLATFORM=offscreen IMG_ODB=<database> IMG_OUT=<png> \
#     openroad -gui -no_splash scripts/layout_picture.tcl
# Signal layers M1 to M7 and the cells are drawn; the power grid is left out,
# because its M8 and M9 mesh covers the whole die.

read_db $::env(IMG_ODB)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::fit
save_image -resolution 0.25 $::env(IMG_OUT)
exit
