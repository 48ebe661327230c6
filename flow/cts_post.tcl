# ==============================================================================
# cts_post.tcl : macro clocks at their planned arrival, then timing repair
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again first
set ::clock_tree_built 1
read_sdc $::env(TXNC_SDC)
read_sdc constraints/hold_margin.sdc

# A saved copy of this point lets the schedule be tried alone
if {[info exists ::env(TXNC_CTS_SNAPSHOT)]} {
  write_db $::env(TXNC_CTS_SNAPSHOT)
}
source flow/cts_leaves.tcl
source flow/cts_schedule.tcl

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

global_connect
detailed_placement
estimate_parasitics -placement

# TXNC_REPAIR names what the repair may fix: "setup hold" for every run that
# is meant to close, "hold" alone for a trial pass far from closure
if {"setup" in $::env(TXNC_REPAIR)} {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
global_connect
