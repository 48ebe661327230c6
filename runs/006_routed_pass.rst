==============================================
Run 006: Routed Pass of the Re-pipelined RTL
==============================================

The RTL of commit d74b23c was built from synthesis to GDS with the flow of
commit 9481f67 (new power grid, new macro clock method, ICGx4 clock gates,
hold margin 15 ps, repair at global route with 10% slew and load margins),
and taken through one full ``signoff run signoff/txnc.toml --record`` in
both modes at SS, TT and FF. The check lines are in
006_signoff_summary.txt, and the recorded figures in signoff.csv.

1 Stages
========

The stages and their results are given in the following table.

=====================  =========================================================
Stage                  Result
=====================  =========================================================
Synthesis              130,573 cells, as in run 003
Placement              27 min at 8 threads, setup WNS +43.1 ps, TNS 0 (ideal
                       clocks), 55% utilization
Clock tree and repair  9 min at 8 threads. No setup violation after the tree,
                       hold closed to +15 ps with 3,275 buffers (1.29% of the
                       cell area)
Global route           0 overflow, 23.6% of the resources used (M2 48.2%,
                       M7 0.1%). Repair: 10 buffers for 6 slew misses, setup
                       WNS +5.1 ps, 607 hold buffers
Detailed route         6 threads, 86 min, peak 42.3 GB. 31,983 violations
                       after iteration 0, 87 after iteration 3, then 1
Final and GDS          731,870 um of wire, GDS of 193 MB
=====================  =========================================================

The one router marker left is the M4 spacing marker of run 004 at the pin
rdata[64] of the output bank of set 1, so it follows from the pin and the
macro obstruction, not from the routing of this run.

2 Clock tree
============

The figures of scripts/check_routed.tcl on the clock-tree database, with
placement estimates, are given in the following table.

=================================  ====================  =================
Figure                             Run 006, 4_cts        Limit
=================================  ====================  =================
Mean register arrival of clk_core  365.8 ps              -
Insertion delay, latest register   424.4 ps              350 ps
Skew among registers               66.5 ps               80 ps
Basis bank clocks                  -75.9 and -79.3 ps    -80 +-15 ps
Matrix read clocks                 -103.5 and -108.7 ps  -100 +-15 ps
Balanced macro pins                -3.8 to +5.5 ps       inside the skew
Hold buffers                       1.29%                 8%
SLVT share                         24.8%                 35%
=================================  ====================  =================

The insertion delay misses its limit. The root reaches the tree through two
long-wire buffers from the clock port (55 ps), the clock gates hang at the
leaves of a three-level tree at 186 to 297 ps, and each gated tree adds
five more levels. The tree builder then delays the ungated registers to
match. The routed tree was not measured, because the routed checks need the
extracted parasitics, which lack six trim nets (section 3).

3 Sign-off
==========

The run ended in ``SIGNOFF FAIL``: 15 checks passed, among them drc (no
marker in the power grid, against 383 in run 004), lvs, grid, placement,
macros, corners, sdc, constrained, exceptions, bench, coverage and mutants.
Electrical passed, against 156 slew misses in run 004. The other results
are given in the following table.

===========  =============================================================
Check        Figure
===========  =============================================================
slack        setup +1.9 ps at SS. Hold -6.8 ps at SS, -5.8 ps at TT and
             -5.9 ps at FF on scan_in[6] to u_rls/u_vectors/g_i[1][41] SI,
             2 endpoints
clocks       clock-pin slew 140.7 ps at TT against 60 ps, 55 pins, the
             worst u_rls/u_ctrl/rd_addr[7], a port register that the
             schedule moved
routing      the M4 marker of section 1
parasitics   6 trim nets without parasitics
gatesim,     the final netlist did not read: the trim cells of
equiv, rtl,  flow/cts_schedule.tcl share their names with their nets, and
structure,   the names hold a dot, which the parasitics reader takes for a
crossings,   hierarchy divider
power, ir
record       first recorded run, runs/signoff.csv
===========  =============================================================

The name clash is fixed in flow/cts_schedule.tcl after this run, so the
next build names the trim nets apart from their cells and without a dot.
The database of this run still holds the old names.

4 Next
======

Rename the trim cells and nets of this database by a scripted ECO, stream
the GDS again and repeat the sign-off run, which then judges power, ir,
gatesim, equiv and the crossings on the routed netlist. The hold misses on
scan_in[6] and the clock slew of the moved port registers need the port
registers kept on leaf nets, or a stronger last trim. The insertion delay
needs the clock port nearer the tree root and the gates fed from a higher
level of the tree.

5 Not checked
=============

The routed offsets, skew and insertion (scripts/check_routed.tcl), the scan
shift simulation and the four-state check on the final netlist were not run
on this database. No layout picture of it was saved. The drc deck ran on 90
of the die's 450 windows, as the command chooses.
