=========================================================
 Run 021: Release 1.2.1, clock split on the routed block
=========================================================

Run 021 mends the clock tree of run 020's routed block by a scripted ECO
and signs the block off. The RTL, synthesis, floorplan, placement, clock
tree and detailed route are run 020's (release 1.2.1, RTL of ebc2c0c); only
the finishing stage (6_final) and the GDS are new. The ECO is part of the
flow (flow/eco.tcl, called by the 6_final rule of the makefile), so that
``make`` rebuilds the same block from the committed files.

1 How it was run
================

The clone of run 020 (built to GDS at ebc2c0c, pulled to c07bdeb) was
pulled to 7590e6e, whose changes touch only inputs of the 6_final stage
(flow/eco.tcl, the new flow/eco_access.tcl, and the makefile's rule that
calls flow/eco_route.tcl and flow/eco_splice.tcl). ``make signoff`` then
found every stage stamp up to 5_route equal, redid 6_final from run 020's
5_route.odb and the GDS, and ran scripts/signoff.sh. The record rows of
txnc, out of runs/signoff.csv since c07bdeb, were written by this run.

.. code-block:: text

   git pull --ff-only                                 # to 7590e6e
   git checkout runs/signoff.csv                      # header only again
   make signoff THREADS=10                            # 6_final, GDS, sign-off

2 The ECO
=========

The phases of the following table ran in order, each in a session of its
own; the times are those that the phases printed.

=========================  =====================================================
Phase                      Result
=========================  =====================================================
check                      run 020's block extracted: setup +10.5 ps at SS,
                           hold +5.6 ps at FF, no pin within 0 ps of its slew
                           limit; 137 s
clock                      one tree net over the rule:
                           clknet_5_14_0_clk_core_regs, loads from 242.3 to
                           305.5 ps, cut at a gap of 30.4 ps into two groups
                           (leaves 105, 107, 108 and leaves 75, 76, 80, 81);
                           two SLVT BUFx12 fed from clknet_3_3_0_clk_core_regs,
                           placed at (51.5, 151.5) and (54.5, 104.0) um after
                           23 access moves of the second; 4 nets touched; 232 s
clock route                4 nets routed alone, 0 markers, 188 s, peak 6.9 GB;
                           spliced in 25 s
check                      setup +10.3 ps at SS; hold -14.3 ps at FF
                           (u_datapath/cap_basis[11], scan input), 19.0 ps at
                           SS; 169 s
swap                       no cell swapped (the misses are flop-to-flop scan
                           paths); hold repair needed; 116 s
repair                     58 endpoints, 56 hold buffers, 104 nets touched,
                           151 access moves; 234 s
repair route, round 1      1 marker (an M2 short beside hold17375), so the
                           round named that cell
repair, again              the same 56 buffers, hold17375 moved first, 150
                           access moves; 224 s
repair route, round 2      104 nets routed alone, 0 markers, 203 s, peak
                           7.4 GB; spliced in 19 s
final report, GDS          setup +10.28 ps, clk_core hold +2.39 ps in the
                           flow's final report; GDS at 17:03
=========================  =====================================================

The 6_final stage took about 39 minutes (16:24:50 to 17:03:44 by its
files). The layout picture of scripts/layout_picture.py on the new GDS is
byte for byte that of runs 019 and 020 (runs/routed.png), since it draws
the macros, rows and fronthaul pins alone.

The clock rule found only this net: every other tree net spread its loads'
arrivals by 33 ps or less on run 020's block (32.3 ps on
clknet_1_0_0_clk_fh, 25.9 ps on the neighbouring
clknet_5_15_0_clk_core_regs), by a survey of all 1,381 clock nets on the
same extraction.

3 Sign-off
==========

``make signoff`` passed all six steps of scripts/signoff.sh (16:24 to
17:45, 6_final and the GDS included). The sign-off command (signoff 1.6d,
``-j 10 --record``) printed ``SIGNOFF PASS txnc: 27 passed``
(021_signoff_summary.txt) and wrote the 14 record figures of txnc to
runs/signoff.csv, committed at 8dbd84d. The figures of the following table
come from its report.

========================  ===================================================
Figure                    Run 021
========================  ===================================================
Setup slack               +10.3 ps (func, SS); shift +461.0 ps (SS)
Hold slack                +3.7 ps (FF, both modes); +42.2 ps at SS
Signal slew               13 of 13; worst 317.1 ps at SS
                          (u_core_regs/_2195_/A1), limit 320 ps
Static drop               1.66% VDD (11.6 mV, at the filter matrix), 1.53%
                          VSS, limit 2%
Power                     102.90 mW (macros 35.0 mW, clock 16.2 mW)
Cell area, cells          18,807.4 um2; 131,724 synthesized, 135,835 placed
Equivalence               equiv 6 of 6 (16,787 registers); rtl 6 of 6 (17,730
                          registers, 1,922 s); gatesim 24 of 24
Coverage, mutants         99.888% of lines, 99.891% of branches; 93.3% and
                          85.0%, the survivors of release 1.2
Bench                     18 of 18, 28.2 s for all runs
Routing, DRC, LVS         0 router violations; drc 3 of 3; lvs 7 of 7
========================  ===================================================

The rtl check proved the written readings of the RTL in the full run and
passed 6 of 6 after 1,922 s, and the command noted that nothing failed
under the pending row txnc:rtl, which 8dbd84d removed with the row of
check_routed.

Of the project's steps, check_routed passed on the block (the FAIL lines of
the step are those of its spoiled inputs, which must fail), as did the skew
schedule, the scan shift simulation on all 12 chains and the four-state
check on the synthesized and the routed netlist (1,140 checks, 0 unknown
on each). The figures of check_routed are given in the following table.

==============================  =============================================
Figure                          Run 021 (run 020)
==============================  =============================================
clk_core skew                   53.9 ps over 15,290 registers (96.4 ps)
clk_core insertion delay        312.7 ps at u_datapath/cap_basis[5], mean
                                258.9 ps (359.8 ps, mean 259.8 ps)
Scheduled offsets               4 of 4 within 4.4 ps of plan (5.4 ps)
Delay RAM, balanced             -20.7 ps, skew 54.3 ps (failed at 96.7 ps)
Hold buffers                    6,221, 453.5 of 18,978.3 um2, 2.39% (6,165)
SLVT instances                  33,338 of 135,842, 24.54%
Utilization                     52.2% at the start, 56.7% routed
==============================  =============================================

runs/skew_schedule.csv is the skew schedule that this run's step wrote
from the routed block (build/flow/reports/asap7/txnc/base/skew_schedule.csv),
in place of run 019's.

4 Not run
=========

- The clock phase's rule was seen on this block alone: its thresholds (a
  spread of 40 ps, groups within 20 um) come from the survey of run 020's
  clock nets, and no build where a second net or no net qualifies was
  run.
- The hold buffers went to the final report without an extraction of
  their own in the flow; the flow's final report read +2.39 ps of clk_core
  hold and sign-off +3.7 ps at FF. A miss there would need another make
  round, which the flow does not loop.
- The tree builder's rule for feeding nets (flow/cts_leaves.tcl) was not
  widened, since that would rebuild the block from the clock tree; a
  rebuild from the clock tree on relies on this finishing stage again.
- The functional ECO's hold route (``make eco``) now calls the same route
  of touched nets; it was not run.
- The whole-die detailed route of a hold repair, which this commit removes
  from flow/eco.tcl, was not tried again on this block.
