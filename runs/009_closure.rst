=============================================
Run 009: Release Build with the Third Tree
=============================================

Run 009 is the build of release 1.0: a clean clone of commit 6e41669 ran
``make place``, and the same clone, brought to commit 2d3afad, ran
``make grt THREADS=8`` and ``make gds THREADS=6``, then the sign-off steps
of section 5. The commits between 9ffd2df and 2d3afad change only the clock
tree hooks, the skew plan's file name, the ECO check's print-out and the
sign-off script, none of which synthesis or placement reads; the clone's
synthesized netlist and placed database are byte for byte those of run 008
(same checksums). Synthesis and placement ran at 8 threads, the clock tree
and global route at 8, detailed routing, the ECO and the final stage at 6.

1 Causes and fixes
==================

Run 008's routed tree missed the insertion delay (360.4 ps against 350 ps),
the skew (84.3 against 80 ps), the clock-pin slew (17 pins, up to 100.4 ps
at TT against 60 ps) and the port-register window (two registers, 67.3 ps
against 47.1 ps). They were traced on run 008's routed database and its
sign-off parasitics, net by net, to three faults of the same kind, long
wires on clock-tree nets:

- **Far taps on a tree net.** clknet_leaf_5_clk_core, a leaf of the root
  tree, drove the trims of two balanced macro clock pins 115 and 130 um
  away (the delay line's RAM and output bank 1), and also the CLK pins of
  three clock gates, among them the engine gate's own part u_rls/u_gate.
  Its wire spanned 257 um, the gate's clock pin saw 75 ps of slew at TT,
  and the registers below that gate were the latest of the block, among
  them both port registers over their window.
- **A gated tree centred on a macro.** The part of the engine gate that
  kept the gate had 184 loads from x = 44.6 to 88.0 um, on both sides of
  the set-1 basis bank (x = 59.8 to 76.5 um). The tree builder centres a
  gated tree on its sinks' box and moves any buffer off a macro to the
  macro's edge; it also moved the gate itself there (to x = 57.5 um, from
  81.5 um where cts_pre.tcl had put it). Every leaf buffer of that part
  stood at x = 57.4 um, 25 to 50 um from its registers.
- **Spread leaves.** A capture copy of 12 loads (the old split rule left
  parts under 16 loads whole) clocked two groups of six registers 150 um
  apart (89 ps of slew at TT), and a clk_smp synchronizer register hung on
  a level-1 net that spanned 226 um (100.4 ps, the worst pin).

The fixes, each in the clock tree hooks (commit b754c82):

- cts_schedule.tcl: a pin whose tap lies more than 25 um away is fed
  through an SLVT BUFx12 beside the tap, so its wire hangs on a buffer of
  its own. The tap choice adds 15 ps for it.
- cts_pre.tcl: a gate part is split at any size while it spans more than
  50 um, is parted at any macro that stands between its loads, and holds
  at most 200 loads (was 300). A first trial that parted only parts whose
  centre fell on a macro left parts of 229 and 254 loads, whose registers
  came out 30 ps late.
- cts_leaves.tcl: leaves are split down to single loads, and a register
  on an upper net more than 30 um from its driver gets a buffer of its
  own on that net.

The trials ran the clock tree stage alone on run 008's placed database
(placement estimates, slow corner; scripts/check_routed.tcl):

=============================  ==========  ===========  ===========
Figure                         Run 008     Trial 1      Trial 2
=============================  ==========  ===========  ===========
Engine gate copies             32          31           50
Capture gate copies            9           11           4
Skew among registers           49.5 ps     40.5 ps      28.7 ps
Latest register                336.4 ps    306.9 ps     306.3 ps
Mean register arrival          277.9 ps    264.8 ps     264.6 ps
Clock pins over 45 ps at TT    -           0            0
=============================  ==========  ===========  ===========

Trial 1 had the tap buffers, the leaf rules and the centre rule; trial 2,
the committed version, the macro parting and the 200-load limit.

2 Stages
========

The stages and their results are given in the following table.

=====================  =========================================================
Stage                  Result
=====================  =========================================================
Synthesis, placement   ``make place THREADS=8`` in the clean clone: 28 min 54 s.
                       130,887 cells, 16,692 flops; the netlist and the placed
                       database have the same checksums as run 008's
Clock tree and repair  14 min 45 s at 8 threads. 76 clock gates (engine 50
                       copies, capture 4), 5,790 hold buffers to +20 ps, setup
                       WNS +4.4 ps after repair. The database is the one that
                       trial 2 built (same checksum)
Global route           15 min at 8 threads. 0 overflow, 23.4% of the
                       resources used (M2 48.0%). Repair: setup WNS +2.2 ps,
                       294 hold buffers
Detailed route         6 threads, 113 min, peak 41.9 GB. 32,820 violations
                       after iteration 0, then 3,595, 2,426, 82, 10, 6, 6 and 0.
                       No router marker
Hold ECO               check 150 s: worst hold -1.4 ps at the fast corner
                       against the flow's constraints
                       (u_smp_in/port_ref_i[2]/SI, a shift path), +47.0 ps
                       at the slow corner; margin 5 ps. Repair 148 s: 1
                       buffer, 2 nets. Route: pin access passed (no
                       DRT-1231 this time), but iteration 0 took 23 min 41 s
                       and left 554 violations around the change; it was
                       stopped 6 min into iteration 1 for the session's time,
                       and the block was finished from the database before
                       the ECO with ``make gds TXNC_ECO_REPAIR=0`` (8 threads)
Final and GDS          11 min 32 s at 8 threads (fill, ECO check with repair
                       off, final report, GDS)
=====================  =========================================================

3 Clock tree against the level budget
=====================================

The figures of scripts/check_routed.tcl after the tree (placement
estimates), after global route (global-route estimates) and on the routed
database (the final report's 6_final.spef), at the slow corner, are given in
the following table with run 008's.

=================================  ==============  ==============  ==============  ==============  =============
Figure                             Run 008 routed  Run 009, 4_cts  Run 009, GRT    Run 009 routed  Limit
=================================  ==============  ==============  ==============  ==============  =============
Mean register arrival of clk_core  265.6 ps        264.6 ps        271.3 ps        261.4 ps        -
Insertion delay, latest register   360.4 ps        306.3 ps        314.2 ps        304.7 ps        350 ps
Skew among registers               84.3 ps         28.7 ps         33.3 ps         34.0 ps         80 ps
Basis bank clocks                  -85.5, -85.6    -79.2, -84.3    -83.6, -89.9    -80.6, -80.9    -80 +-15 ps
Matrix read clocks                 -109.7, -101.0  -98.7, -105.9   -102.1, -109.8  -103.4, -105.5  -100 +-15 ps
Balanced macro pins                -28.5 to -17.4  -9.8 to +5.4    -10.4 to +1.2   -7.8 to -3.8    inside skew
Hold buffers                       2.53%           2.23%           2.34%           2.34%           8%
SLVT share                         24.22%          24.57%          24.51%          24.51%          35%
=================================  ==============  ==============  ==============  ==============  =============

Routing widened the spread by 5.3 ps (run 008: 34.8 ps), and every
scheduled offset lies within 5.5 ps of plan. The latest register is now a
coefficient shadow word (u_coef/gen_filter_shadow[5]), 43.3 ps after the
mean.

The stages of the routed tree, from scripts/tree_levels.tcl (midway between
early and late arrival, slow corner, 6_final.spef), are compared with the
level budget of Clocking and Resets, section 1.2, in the following table.

========================================  ===========  ==============  ==========================================
Segment                                   Budget (ps)  Run 008 (ps)    Run 009 routed (ps)
========================================  ===========  ==============  ==========================================
Clock port to tree root                   50           54.0            48.9 to 50.9 (port buffer 30.4, wire)
Root to free register leaves              180          208.4           206.7 (7 buffers, 24 to 30 each)
Leaf net to register clock pin            10           2.2             2.8
Mean of the free registers                240          264.6           261.4 (mean of all registers)
Root to a gate's clock pin                36 to 110    120 to 143      113 to 167 (2 or 3 levels and one trim)
Gate (ICGx4)                              -            19 to 24        16.8 to 16.9
Gate to its registers                     75 to 110    57 to 115       50 to 60
Latest register                           320          334.1 (360.4    283.4 (304.7 late)
                                                       late)
========================================  ===========  ==============  ==========================================

The root tree still runs about 27 ps over its budget, as in run 008, and
the gates make up for it with shorter gated trees, so the mean lies 21 ps
above the plan's 240 ps. The latest register sits below a shadow-word
gate that took one trim on a root leaf; it lies within both limits.

4 Sign-off
==========

The pending list was emptied first (commit 79bb6cf), and
``signoff run signoff/txnc.toml --record -j 12`` in the clone took 32 min
and ended in ``SIGNOFF FAIL``: 26 checks passed and electrical failed
(excerpt in 009_signoff_summary.txt, figures in signoff.csv). clocks passed
28 of 28 items, with the port-register window and the clock-pin slew that
run 008 missed. The tool's lines for the miss are:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1029 s
     fail slew/func/SS: 2 pins over; worst u_core_regs/_1982_/B2 0.3322 ns (at most 0.32),
       u_core_regs/_1980_/Y 0.3259 ns (at most 0.32)
     fail slew/func/FF: 14 pins over; worst u_coef/_8619_/A2 0.3257 ns (at most 0.32),
       u_coef/_8616_/A2 0.3256 ns (at most 0.32)
     (the same in mode shift)

Both are signal nets, read on the routed database with the flow's own
extraction: u_core_regs/_0913_ is driven by an RVT OAI22x1 over 30 um of
wire to one load (332.2 ps at SS), and u_coef/net7712 by a BUFx24 with
93 loads over 34 um (296 ps at SS in that reading, 325.7 ps at FF in
sign-off's). The flow repairs slew from its own estimate with a 10% margin,
which these two nets pass and the extraction does not. Run 008 had none.
They were not repaired: a repair needs a routed ECO, and the ECO's route
took 24 min for one pass in this run (section 2). The miss stands in
signoff/pending (commit e30406d).

The figures of the run, with run 008's, are given in the following table.

=================================  ==============  ==============  =============
Figure                             Run 008         Run 009         Limit
=================================  ==============  ==============  =============
Setup slack at SS                  +17.6 ps        +22.3 ps        0
Hold slack (worst, FF)             +11.8 ps        +11.9 ps        0
clk_core insertion delay (routed)  360.4 ps        304.7 ps        350 ps
clk_core skew (routed)             84.3 ps         34.0 ps         80 ps
Clock-pin slew at TT               17 pins over    pass            60 ps
clk_core port-register window      2 of 16 over    pass            47.1 ps
Signal slew                        pass            2 pins (SS),    320 ps
                                                   14 pins (FF)
Hold buffers                       2.53%           2.34%           8%
Power on the workload, TT          102.2 mW        105.1 mW        -
Wire length                        725,314 um      724,868 um      -
Cell area                          18,737 um2      18,783 um2      -
Router markers                     0               0               0
=================================  ==============  ==============  =============

The static drop check (ir) passed 2 of 2 items; its per-rail figures were
not printed by this run and are not quoted here.

The project's own checks on the routed database of the clone:
scripts/check_routed.tcl passed every item (section 3) and its spoiled
input failed; scripts/skew_schedule.tcl passed and its spoiled table and
plan failed; scripts/scan_shift.sh and scripts/x_check.sh netlist passed
(section 5).

5 Release run
=============

With the electrical miss pending (commit e30406d), ``make signoff THREADS=12``
in the clone took 36.5 min and gave ``SIGNOFF OPEN txnc (not signed off): 27 passed; open: electrical``,
with the record check 16 of 16 and all five steps passing
(runs/RELEASE_1.0_signoff.txt, runs/RELEASE_1.0.rst).

6 Not checked
=============

- The hold ECO did not complete: its route was stopped in its second pass
  (section 2). Sign-off hold at FF is +11.9 ps without it; the ECO's
  check found -1.4 ps on a shift path against the flow's constraints,
  which are stricter than sign-off's.
- The signal slew of two nets is over its limit (section 4).
- The drc deck ran on 90 of the die's 450 windows, as the command draws
  them.
- The per-rail figures of the static drop were not read.
- clk_core insertion and skew at FF, and the other clocks' skew, were not
  measured by the project's checks (the slow corner only).
