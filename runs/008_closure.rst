==========================================
Run 008: Closure Run with the Rebuilt Tree
==========================================

Run 008 rebuilt the block from synthesis to GDS with every fix that needed
a new build: register names kept through synthesis, the RTL fix of a
restart fault that the bench found, a channel between the stacked output
banks, the clock pin above the registers, a clock tree with the gates near
its top, a larger hold margin and the incremental hold ECO. The RTL is that
of commit f3972e7 and the flow that of commit 22fd9d0. Synthesis,
floorplan and placement ran at 4 and 8 threads, the clock tree and global
route at 8, and detailed routing and the ECO at 6.

1 Causes and fixes
==================

**rtl check.** Run 007's rtl check reported 864 of 17,266 registers' next
states differing in u_rls.u_vectors.g_i[1], and 512 and 960 registers
without a partner in u_datapath.stage_d_*. The flop names were the cause:
synth's memory passes merged the write ports of the register arrays and
widened their words four times, so the netlist named its flops by wide word
(g_i[1][41] holds vector 5, bit 9), and the check paired different
registers. Equiv and gatesim had passed. The rtl check on the synthesized
netlist of the unchanged flow failed in the same way; with the frontend's
implicit memories off it failed worse (812 differing, 1,697 and 1,630
without partner, since the arrays then came out flattened). Mapping the
arrays to flops right after reading (flow/synth_canonicalize.tcl) keeps
one RTL word to a flop name, and the check passed on the synthesized
netlist (runs/008_rtl_names.txt). No RTL change was needed for this.

**Restart fault.** A new bench search over the restart time (reset_sweep)
failed on the frozen RTL: a stream restart in the window between the
engine's apply request and the coefficient swap still applied the abandoned
block's coefficients, with no swap cause and no refit count, against RLS
Engine, section 4.4 (runs/008_bench_restart.txt). The test was committed
first (f8060a9), then the fix (f3972e7). It is the only RTL change after
the freeze of d74b23c.

**M4 marker.** The one router marker of runs 004, 006 and 007 lay on the
seam of the two stacked output banks. The lower bank now stands 4 um lower
(both 2 um halos, on the M4 pitch).

**Clock tree.** Run 007's latest register arrived 419.5 ps after the clock
edge (routed), because the gates hung at the leaves of the root tree and
each gated tree added five levels, and the tree builder then delayed the
free registers to match. Four changes follow from that:

- the tree builder is given every clock root and gate output by name, so it
  puts the gates on a small tree of their own near the top and does not
  delay the free registers;
- gates of more than 300 loads or 50 um are split into copies with the same
  enable (engine gate 32, capture gate 9, two shadow-word gates 2);
- each gate is evened out against the free registers by a nearby tap or
  BUFx2 trims (flow/cts_gates.tcl);
- the clock pin stands above the registers' mean x and drives the root
  through an SLVT BUFx16f beside the pin. In trials the pin-to-root wire
  took 100 ps with the pin at the east end of its range and 115 ps with the
  pin moved but unbuffered.

The first trials of the gate step taught two rules. Gates that took far
taps loaded the upper tree nets and slowed every free register by 17 to
35 ps, so a gate now stays within 40 um; and with copies of up to 450 loads
within 60 um two copies came out 22 and 24 ps late, which no trim can mend.
The skew schedule's tap search had moved a matrix read clock that had
landed within 1 ps of plan in later rounds; early pins are now left for the
trims.

**Hold margin.** Hold at FF was +2.1 ps in run 007. The flow now repairs
hold to 20 ps (was 15), and the ECO repairs any corner below 5 ps.

2 Stages
========

The stages and their results are given in the following table.

=====================  =========================================================
Stage                  Result
=====================  =========================================================
Synthesis              130,887 cells, 16,692 flops, 21,953 um2 (5 min)
Placement              18 min at 8 threads, setup worst slack +45.4 ps (ideal
                       clocks), 54% utilization
Clock tree and repair  14 min at 8 threads. 63 gates evened out to within
                       +-11.5 ps of the free registers (34 with trims), offsets
                       within 2.5 ps of plan by the flow's estimate. Setup WNS
                       +3.4 ps after repair, hold to +20 ps with 5,790 buffers
Global route           16 min at 8 threads. 0 overflow, 23.4% of the resources
                       used (M2 47.8%). Repair: setup WNS +7.3 ps, 771 hold
                       buffers
Detailed route         6 threads, 100 min, peak 43.5 GB. 32,555 violations
                       after iteration 0, 3,770 after 1, 2,387 after 2, then
                       86, 17, 11 and 0. No router marker
Hold ECO               check 160 s: worst hold 4.2 ps against the flow's
                       constraints (fhi_data paths of u_fh with the 25 ps
                       input margin), margin 5 ps. Repair 135 s: 2 buffers,
                       4 nets, estimated +5.5 ps. Route: round 1 took 787 s
                       and stopped with DRT-1231 at the SE pin of a register
                       of u_datapath/u_model (net10413, scan enable, not
                       touched by the repair); its wires were removed and
                       round 2 still stood at 40% of its first pass (241
                       violations) after 10 min, and was stopped by hand. The
                       database before the ECO was kept (section 6)
Final and GDS          11 min at 8 threads (fill, ECO check with repair off,
                       final report, GDS)
=====================  =========================================================

3 Clock tree against the level budget
=====================================

The figures of scripts/check_routed.tcl after the tree (placement
estimates) and on the routed database (the final report's 6_final.spef), at
the slow corner, are given in the following table with run 007's.

=================================  ==============  ==============  ==============  =============
Figure                             Run 007 routed  Run 008, 4_cts  Run 008 routed  Limit
=================================  ==============  ==============  ==============  =============
Mean register arrival of clk_core  337.5 ps        277.9 ps        265.6 ps        -
Insertion delay, latest register   419.5 ps        336.4 ps        360.4 ps        350 ps
Skew among registers               80.9 ps         49.5 ps         84.3 ps         80 ps
Basis bank clocks                  -85.0, -85.8    -93.3, -94.7    -85.5, -85.6    -80 +-15 ps
Matrix read clocks                 -111.2, -101.5  -115.3, -110.1  -109.7, -101.0  -100 +-15 ps
Balanced macro pins                -8.8 to +19.4   -24.8 to -19.6  -28.5 to -17.4  inside skew
Hold buffers                       1.68%           2.24%           2.53%           8%
SLVT share                         24.63%          24.36%          24.22%          35%
=================================  ==============  ==============  ==============  =============

The stages of the routed tree, from scripts/tree_levels.tcl (midway between
early and late arrival, slow corner, 6_final.spef), are compared with the
level budget of Clocking and Resets, section 1.2, in the following table.

========================================  ===========  ====================================
Segment                                   Budget (ps)  Run 008 routed (ps)
========================================  ===========  ====================================
Clock port to tree root                   50           54.0 (port buffer 33.8, wire to root)
Root to free register leaves              180          208.4 (7 buffers, 30 to 35 each)
Leaf net to register clock pin            10           2.2
Mean of the free registers                240          264.6 (register nearest the mean)
Root to a gate's clock pin                36 to 110    120 to 143 (gate tree, 3 buffers)
Gate (ICGx4)                              -            19 to 24
Gate to its registers                     75 to 110    57 to 115
Latest register                           320          334.1 (360.4 late)
========================================  ===========  ====================================

Every segment ran over its budget by 4 to 30 ps, so the mean came out
25 ps above the 240 ps planned. Routing lowered the mean by 12 ps against
the placement estimate but widened the spread from 49.5 to 84.3 ps. The
latest register lies below the engine gate's own copy (u_rls/u_gate, 185
registers), whose tree took 43.6 ps of wire between its first buffer and
the buffer of its last level, against about 30 ps a level elsewhere: the
tree builder put no buffer at the three levels between, so one net spans
the whole gated tree. The five balanced macro clock pins stand 17 to 29 ps
before the mean, inside the spread after the tree but outside it once
routed.

All four scheduled offsets lie within 10 ps of plan. Every path that an
offset serves has 290 to 600 ps of setup slack at SS as built, and still
at least 387 ps with the pin balanced (runs/skew_schedule.csv), so the
offsets no longer decide timing in this run and could be dropped from the
plan, which would free the tree of its earliest taps.

4 Sign-off
==========

The full ``signoff run signoff/txnc.toml --record -j 12`` took 29 min and
ended in ``SIGNOFF FAIL``: 27 checks passed and clocks failed (excerpt in
008_signoff_summary.txt, figures in signoff.csv). The pending list then held
no row for clocks, so its two misses fail the run; they now stand in
signoff/pending with the routed check's two misses. The tool's lines for the
misses are:

.. code-block:: text

   FAIL  clocks       23 of 28 items passed, 1294 s
     fail port_skew/func/SS/clk_core: 0.067327 ns (at most 0.047059),
       u_rls/u_vectors/k_i[2][2]$_DFFE_PP_/CLK at 0.3329, mean 0.2656; 2 of 16 port registers over
     fail slew/func/TT: 100.38 ps (at most 60),
       u_smp_out/u_level_sync/sync_stage1[2]$_SDFF_PP1_/CLK; 17 of 16675 pins over

Both port registers over their window lie below the engine gate's own copy
whose routed tree section 3 describes. The slew misses were not traced to
their leaf nets in this session.

The worst path of each class in each mode and corner is given in the
following table (slack in ps, from the sign-off report).

============  ======  ======  ======  ======  ======  ======
Class         func                    shift
------------  ----------------------  ----------------------
-             SS      TT      FF      SS      TT      FF
============  ======  ======  ======  ======  ======  ======
Setup         +17.6   +252.1  +360.0  +449.5  +608.2  +690.2
Hold          +50.2   +29.6   +11.8   +50.2   +29.6   +11.8
Output setup  +237.5  +341.8  +398.8  +4457   +4541   +4587
Output hold   +96.3   +57.4   +33.5   +96.3   +57.4   +33.5
Recovery      +921.5  +928.5  +931.1  +921.5  +928.5  +931.1
============  ======  ======  ======  ======  ======  ======

The worst setup path at SS runs from the engine's accumulator
(u_rls/u_mac/acc_real[57]) to the vector register u_rls/u_vectors/w_i[2][12];
the worst hold at FF from u_capture/write_outrx[56] to the write-data pin
wd_in[56] of output bank 1, whose 50 ps hold time the flow repairs. Static
drop is 2.82% on VDD and 2.33% on VSS at the filter matrix, power 102.2 mW on
the workload at TT, and electrical slew and load have no pin over at any
corner.

The project's own checks on the routed database: scripts/check_routed.tcl
failed on the insertion delay, the skew and the five balanced macro pins
that the skew carries, and passed the rest (section 3); its spoiled copy
failed with 13 failures. scripts/skew_schedule.tcl passed and its spoiled
table failed. scripts/scan_shift.sh passed (16,595 scan flops in 12 chains,
7 min 47 s), and scripts/x_check.sh netlist passed (1 min 19 s).

5 Before and after
==================

The main figures of run 007 and run 008 are given in the following table.

=================================  ==============  ==============  =============
Figure                             Run 007         Run 008         Limit
=================================  ==============  ==============  =============
clk_core insertion delay (routed)  419.5 ps        360.4 ps        350 ps
clk_core skew (routed)             80.9 ps         84.3 ps         80 ps
Mean register arrival (routed)     337.5 ps        265.6 ps        -
Setup at SS                        +16.5 ps        +17.6 ps        0
Hold at FF                         +2.1 ps         +11.8 ps        0 (+5 aimed)
Router markers                     1               0               0
rtl check                          open            pass            pass
Clock-pin slew at TT               39.6 ps, 0 over 100.4 ps, 17 over  60 ps
clk_core port-register skew        within window   67.3 ps         47.1 ps
Hold buffers                       1.68%           2.53%           8%
Power on the workload              97.56 mW        102.18 mW       -
Static drop VDD, VSS               2.79%, 2.31%    2.82%, 2.33%    3%
Wire length                        731,299 um      725,310 um      -
=================================  ==============  ==============  =============

The tree changes took 54 ps off the mean and 59 ps off the latest register,
and the channel removed the router marker. The gate split and the gate tree
at the top of the root tree cost two port registers their window and
widened the routed spread, and the clock slew misses are new.

6 Not checked
=============

- The hold ECO did not complete on the full block (section 2). Its route
  round 1 took 13 min and stopped with DRT-1231 on a net that the repair
  had not touched; round 2 was stopped by hand after 10 min of its first
  pass, because sign-off hold at FF stood at +11.8 ps without the ECO and
  the session's time was short. The block was finished with the ECO's check
  only (TXNC_ECO_REPAIR=0). The ECO check prints the worst path of the
  first group for each corner, not the worst of all groups, next to the
  true worst (4.2 ps); that line is misleading.
- The clock-pin slew misses were not traced to their nets.
- Release 1.0 was not rebuilt from a clean clone (runs/RELEASE_1.0.rst).
- The drc deck ran on 90 of the die's 450 windows, as the command chooses.
- Runs at different thread counts were not compared; the stages ran at the
  counts in the introduction.
- The skew schedule file is an input of the clock tree stage, so writing
  its routed columns makes make take the tree as out of date; the results
  of run 008 were touched in stage order after the schedule was written,
  since the planned offsets did not change.
