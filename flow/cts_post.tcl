# ==============================================================================
# cts_post.tcl : macro clocks at their planned arrival, then timing repair
# ==============================================================================

# A saved copy of this point lets the schedule be tried alone
set ::clock_tree_built 1
if {[info exists ::env(TXNC_CTS_SNAPSHOT)]} {
  write_db $::env(TXNC_CTS_SNAPSHOT)
}
source flow/cts_common.tcl

# The clock port drives the tree root through an SLVT BUFx16f beside the
# pin. Without it the port's own driver took 115 ps over the 88 um of wire
# to the root in a trial, which every register carries.
set port_net [[$::block findBTerm clk_core] getNet]
set port_buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_core_port_buffer]
set port_drive [odb::dbNet_create $::block clk_core_port_drive]
$port_drive setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $port_drive
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_drive
set pin_box [[lindex [[$::block findBTerm clk_core] getBPins] 0] getBBox]
place_at $port_buffer [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[[$::block getCoreArea] yMax] - 2 * [[$port_buffer getMaster] getHeight]}]]
global_connect

source flow/cts_leaves.tcl
source flow/cts_gates.tcl

# Port budgets count from the mean arrival of the built tree, which the
# gates have just moved, so the constraints are read again only now. The
# clocks of the placement constraints serve the gates' arrivals.
read_sdc $::env(TXNC_SDC)
read_sdc constraints/hold_margin.sdc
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
