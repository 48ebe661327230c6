# ==============================================================================
# grt_slew.tcl : slew limits at global route, clock nets included
# ==============================================================================

# Slow corner, functional mode, propagated clocks and the parasitics of the
# global route held in the database
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TXNC_ODB)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# The flow's repair skips clock nets, so a slow tree wire shows here first
report_check_types -max_slew -violators
set count [sta::max_slew_violation_count]
puts "grt_slew: $count pins over their slew limit"
if {$count > 0} {
  puts "GRT_SLEW FAIL"
  exit 1
}
puts "GRT_SLEW PASS"
