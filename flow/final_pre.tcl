# ==============================================================================
# final_pre.tcl : resistance of the mesh layers for the final report
# ==============================================================================

# Sheet resistance of M8 and M9 (ohm per square) from the kit's extraction
# rules, which the platform's layer table leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
