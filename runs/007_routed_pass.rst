=====================================================
Run 007: Routed Pass with the Leaf and Port Clock Fix
=====================================================

The placed database of run 006 (RTL of commit d74b23c, placement of the flow
of commit 9481f67, unchanged since) was taken from the clock tree to GDS with
the flow of commit ee13972: tree buffers moved beside their registers and
spread leaves split (flow/cts_leaves.tcl), moved port registers behind a
drive buffer and a longer tap search (flow/cts_schedule.tcl), and the input
hold margin of constraints/hold_margin.sdc. The block then went through one
full ``signoff run signoff/txnc.toml --record`` in both modes at SS, TT and
FF. The check lines are in 007_signoff_summary.txt, and the recorded figures
in signoff.csv.

1 Stages
========

The stages and their results are given in the following table.

=====================  =========================================================
Stage                  Result
=====================  =========================================================
Clock tree and repair  12 min at 8 threads. 26 tree buffers moved, 33 leaf
                       buffers added by splits. No setup violation after the
                       tree; hold closed to +15 ps with 3,726 buffers (3,275
                       in run 006; the rest for the input margin)
Global route           15 min. 0 overflow, 23.6% of the resources used (M2
                       48.2%, M7 0.1%). Repair: setup WNS +6.5 ps, 559 hold
                       buffers
Detailed route         6 threads, 106 min, peak 43.0 GB. 31,607 violations
                       after iteration 0, 4,028 after 1, 2,687 after 2, then 1
Hold ECO check         worst hold -2.4 ps against the flow's constraints, on
                       the scan input of u_smp_in/port_ref_i[2], with the
                       25 ps input margin. The repair took 3 buffers and 17
                       nets, but its detailed route worked the whole die in
                       each pass (16 min for the first, 227 markers, 43 GB),
                       and was stopped; the database before it was kept, and
                       repair is now off by default (flow/eco.tcl)
Final and GDS          731,299 um of wire, 1,282,231 vias
=====================  =========================================================

The one router marker left is the M4 spacing marker of runs 004 and 006 at
the pin rdata[64] of the output bank of set 1.

2 Clock tree
============

The figures of scripts/check_routed.tcl are given in the following table,
after the tree with placement estimates and on the routed database with the
final report's extracted parasitics (6_final.spef), at the slow corner.

=================================  ==============  ==============  =============
Figure                             4_cts           Routed          Limit
=================================  ==============  ==============  =============
Mean register arrival of clk_core  367.7 ps        337.5 ps        -
Insertion delay, latest register   436.0 ps        419.5 ps        350 ps
Skew among registers               65.3 ps         80.9 ps         80 ps
Basis bank clocks                  -88.5, -90.2    -85.0, -85.8    -80 +-15 ps
Matrix read clocks                 -108.9, -103.7  -111.2, -101.5  -100 +-15 ps
Balanced macro pins                -2.8 to +5.9    -8.8 to +19.4   inside skew
Hold buffers                       1.46%           1.68%           8%
SLVT share                         24.73%          24.63%          35%
=================================  ==============  ==============  =============

Every offset lies within 15 ps of plan on the routed design. The skew misses
its limit by 0.9 ps, and the insertion delay by 69.5 ps, for the reason given
in run 006: the clock gates hang at the leaves of a three-level tree, and
each gated tree adds five more levels.

The worst register clock-pin slew after the tree, at the slow corner with
placement estimates, fell from 104.5 ps to 42.4 ps in a trial of
flow/cts_leaves.tcl on the run 006 tree, and the pins over 60 ps from 140
to 0.

3 Sign-off
==========

The run ended in ``SIGNOFF FAIL``. Every check that judges the design
passed except routing and rtl: 17 passed outright (among them drc, lvs,
grid, electrical, corners, sdc, constrained, exceptions, placement, macros,
bench, coverage, mutants), and gatesim, equiv, structure, crossings, power,
ir, parasitics, slack and clocks passed every item but one, the rule that
fails a pending row under which nothing fails: their rows, written for run
006, were still in signoff/pending. Those rows are removed after this run;
the full run was not repeated with the new list. ``signoff run --only
gatesim,equiv,structure,crossings,rtl`` with the new list passed gatesim
(24 of 24), equiv, structure and crossings, and left rtl open. The figures are given in
the following table.

===========  =============================================================
Check        Figure
===========  =============================================================
slack        setup +16.5 ps at SS (func), +255.8 ps at TT, +366.0 ps at
             FF. Hold +26.4 ps at SS and +17.8 ps at TT on scan_in[7];
             +2.1 ps at FF at a write-data pin of an output bank. Both
             modes met at every corner
clocks       clock-pin slew 39.6 ps at TT against 60 ps, 0 of 16,675 pins
             over (run 006: 140.7 ps, 55 pins); port registers within their
             windows
ir           2.79% on VDD and 2.31% on VSS against 3%, at the filter matrix
power        97.56 mW on the workload at TT, 100% of pins annotated
parasitics,  pass (the final netlist now reads)
gatesim,
equiv,
structure,
crossings
routing      the M4 marker of section 1
rtl          864 of 17,266 registers' next states differ from the RTL, all
             in u_rls.u_vectors.g_i[1]; 512 RTL registers of
             u_datapath.stage_d_q and 960 netlist registers of
             u_datapath.stage_d_i have no partner. equiv and gatesim pass on
             the same netlist. Not yet investigated
record       14 figures written to runs/signoff.csv
===========  =============================================================

The project's own checks on the routed database: scripts/check_routed.tcl
failed on the skew (80.9 ps) and the insertion delay (419.5 ps) and passed
the rest (section 2), and its spoiled copy failed as it must;
scripts/scan_shift.sh passed (16,595 scan flops in 12 chains, 433 s) and
scripts/x_check.sh netlist passed.

4 Not checked
=============

The hold ECO's repair and route sessions did not finish on this database
(section 1), so the routed ECO path has no complete run. The drc deck ran on
the windows that the command chooses.
