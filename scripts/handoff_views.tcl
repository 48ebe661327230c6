# ==============================================================================
# handoff_views.tcl : timing model of one corner, and the abstract
# ==============================================================================

# TXNC_ODB and TXNC_SPEF give the routed design, TXNC_SDC its standalone
# constraints for the models and TXNC_CORNER the corner. TXNC_LIB names the
# model to write and TXNC_LEF, if set, the abstract.

set corner $::env(TXNC_CORNER)
set design $::env(DESIGN_NAME)

set library_list [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_list)]} {
  error "handoff_views: $library_list is not set"
}
foreach library $::env($library_list) {
  read_liberty $library
}

read_db   $::env(TXNC_ODB)
read_spef $::env(TXNC_SPEF)
read_sdc  $::env(TXNC_SDC)

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model carries the insertion delay of each clock, so the top adds only
# its own latency up to the clock port
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TXNC_LIB)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {[info exists ::env(TXNC_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TXNC_LEF)
}
