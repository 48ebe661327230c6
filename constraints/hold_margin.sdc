# ==============================================================================
# hold_margin.sdc : implementation margin on the hold of input ports
# ==============================================================================

# Read by flow/cts_post.tcl after the constraints of constraints/flow.sdc,
# so that the clock tree, global route and detailed route stages repair
# against it. Sign-off reads constraints/func.sdc and constraints/shift.sdc,
# which never read this file.
#
# An input port's hold check counts from the reference register at the
# mean arrival, and a path from a port gets no reconvergence credit for the
# tree that it shares with that register. In run 006 the routed hold slack
# of scan_in[6] came out at least 22 ps below the flow's estimate at global
# route, and missed by 6.8 ps at SS. The flow therefore repairs the hold of
# every input against a minimum input delay 25 ps below the sign-off budget
# of 0.

set input_hold_margin 25.0
foreach {clock ports} {
    clk_smp {txref_* rx_*}
    clk_fh  {fhi_data[*]}
    clk_apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
} {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] [get_ports $ports]
}
# The clock of each scan chain, as in constraints/txnc.sdc
set chain 0
foreach clock {
    clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
    clk_fh clk_fh clk_smp clk_apb
} {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] \
        [get_ports "scan_in\[$chain\]"]
    incr chain
}
