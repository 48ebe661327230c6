================================
Run 012 ECO Buffer Route Trial
================================

Run 012 tried the buffer branch of flow/eco.tcl on release 1.0's routed
block, in a scratch folder, to find why its route has never ended clean.
The block of release 1.0 is not changed by it. The flow of commit 0a5d62b
(equal to 21093e0 for the ECO) ran in the release clone with the ECO's
inputs of run 010 (6_1_fill_pre_swap.odb, 6_1_fill.sdc, 6_0_eco.spef)
and TXNC_ECO_REPAIR_BELOW=10, so that the +4.9 ps left by the swaps at
FF counts as a miss.

1 What ran
==========

=====================  ==================================================
Phase                  Result
=====================  ==================================================
swap (8 threads)       48 cells, as in run 010; setup +22.3 ps, hold
                       -1.4 to +4.9 ps at FF; 153 s
repair (8 threads)     1 hold buffer, 2 nets touched, 203 s
route (8 threads)      iteration 0: 554 violations after 21 min 47 s
                       (peak 42.2 GB); iteration 1 still at 554 at 80%;
                       stopped there
route (12 threads,     -droute_end_iter 1: 554 after iteration 0 and 554
end iteration 1)       after iteration 1, 2022 s; DRC report written
router alone (12       the database after the swaps, fillers taken out,
threads)               no buffer and no wire removed: 554 violations after
                       iteration 0; stopped in iteration 1
=====================  ==================================================

Run 009's ECO route, before the swap phase existed, also stood at 554
violations after iteration 0 (runs/009_closure.rst, section 2).

2 The markers
=============

All 554 markers of the DRC report are metal spacing: 438 on M1 and M2
between a wire and the VDD or VSS rails, 115 on M1 and M2 between two
nets or a net and a cell, and one on M3 against a rail. 456 name a clock net: 116 of
the 171 named nets carry the clock tree's non-default rule. They lie
across the die, not at the one buffer. Since the router reports the same
count on the database with no change, the markers come from the router's
reading of the routed block itself, which the block's own detailed route
(0 violations) and the sign-off deck (no marker) do not show. Their cause
inside the router, such as the non-default rule's spacing applied to
wires that were routed with it, was not found.

3 What follows
==============

The buffer branch stays off unless hold after the swaps is below 0 ps
(TXNC_ECO_REPAIR_BELOW), as in run 010. A next trial would reroute the
touched nets alone, with the other nets held as special wiring, or route
every net again from its guides; neither was run.
