=========================================================
Run 018: First build of release 1.2, stopped after route
=========================================================

Run 018 is the first build of release 1.2 from a clean clone: the RTL with
cause 8 (RXC_CLIP) and the clear of the model's lane sums, built from
synthesis by ``make signoff``. It was stopped in the flow's own ECO, before
the sign-off run, because the routed block broke the slew limit on the
level-1 net of the clk_fh tree, which no later stage repairs. The run shows
that the four-state check passes on the routed netlist of the new RTL, and
its two faults lead to the change of flow/cts_leaves.tcl below.

1 How it was run
================

.. code-block:: text

   git clone <project> txnc && cd txnc               # at 2966e19
   ln -s /var/cache/<empty folder> build
   HOME=$(mktemp -d) make signoff THREADS=10           # stopped at 3 h 32 min
   make stages                                        # the table below

The following table gives each stage as ``make stages`` printed it: wall
time, peak memory and the first 20 hexadecimal digits of the SHA-1 of the
stage's database.

======================  =========  ===========  ====================
Stage                   Time (s)   Peak (MB)    Database SHA-1
======================  =========  ===========  ====================
1_2_yosys               253        646          5f940354cdfc3bdbf1c0
1_synth                 13         986          60e6c26bbafe149355ad
2_1_floorplan           82         1,406        d4d96333b8758d29d711
2_4_floorplan_pdn       18         951          746e5b60b53dba5cce0a
3_3_place_gp            558        2,369        734e5a40fced9c271fd9
3_5_place_dp            176        1,928        2b5c497d8c8209671798
4_1_cts                 981        3,021        dd4d1813f47e9bdf20a8
5_1_grt                 1,575      4,418        2dfa051300c3852505a6
5_2_route (6 threads)   6,005      42,657       040d2384e281cb164404
6_1_fill                12         1,050        90266580222a19a26fce
======================  =========  ===========  ====================

Detailed routing ended with 0 violations, as in run 017. The flow's ECO then
found the slew and hold misses of section 3, repaired hold with 13 buffers,
and routed the whole die for them. That route's first round took 2,229 s at
10 threads and 42 GB and stopped with DRT-1231 on one net. The run was
stopped in the second round, since the block could not pass the slew check.

2 Results that stand
====================

The clear of the model's lane sums costs nothing measurable on its loop.
``make loop-slack`` (scripts/loop_slack.tcl) gives the placed setup slack at
the slow corner with OCV and uncertainty, ideal clocks and placement
parasitics, as the following table shows.

======================  ===========================  ===========================
Group                   Run 017, no clear (9760120)  Run 018, clear (2966e19)
======================  ===========================  ===========================
Model lane sums, 260    +263.5 ps                    +262.5 ps
Filter lane sums, 152   +301.5 ps                    +300.7 ps
Worst clk_core path     +199.0 ps (u_rls/u_vectors)  +133.5 ps (u_rls/u_mac)
======================  ===========================  ===========================

The worst clk_core path at placement moved into the engine's accumulator,
which the release does not change. The tree's and global route's repair left
setup at +16.7 ps and +0.2 ps in the flow's own view (run 017: +1.5 ps
after the tree).

The four-state check passes on the routed netlist. ``scripts/x_check.sh
netlist`` on run 018's 6_1_fill.odb, the routed block before the ECO's hold
buffers, gave ``X_CHECK 1140 checks, 0 unknown, 330 valid outputs`` and
``X_CHECK PASS``, and the run with unknown receive samples failed, as it
must. On the synthesized netlist the check had passed before the run
(Verification Plan, section 5).

3 Faults
========

The flow's ECO check on the routed block, with its own extraction, listed
the misses of the following table.

==========================================  =============================  ==========
Miss                                        Where                          Limit
==========================================  =============================  ==========
Slew 450 to 459 ps at 19 leaf buffers       clknet_1_0_0_clk_fh            320 ps
Hold -48.1 ps at FF, 5 endpoints            scan inputs in u_rls/u_refit   0
                                            behind one clock leaf
Setup +9.1 ps at SS                         whole block                    0
==========================================  =============================  ==========

The slew miss comes from the leaf splits of flow/cts_leaves.tcl. Each split
of a leaf that spreads too far hangs a new buffer on the net that feeds the
leaf, at the centre of the moved half. The level-1 net of clk_fh fed 19 leaf
buffers, 9 of them from splits, over 125 um, with 52 fF of wire and 8.6
kOhm of resistance in all its segments (41.8 fF and 5.9 kOhm in run 017,
where the same net just passed). Its driver is a BUFx12 at the tree's level
1, which the tree builder sized for the leaves it had made. The miss already
shows at global route: with the global-route parasitics the same pins read
532 to 562 ps at SS.

The hold miss sits behind one leaf of the clk_core register tree
(clknet_leaf_76_clk_core_regs, 30 registers over 30 by 13 um), whose routed
wire has 31 fF and 8.5 kOhm against 6 fF and 2.8 kOhm on its neighbour.
At global route its register clock pins read 362 to 365 ps of slew at SS,
and the flow's hold repair there stopped at -68.6 ps with RSZ-0064 on the
scan input of sts_model_refits[4]. The ECO's own repair then met hold with
13 buffers, at the cost of a whole-die route.

4 Change
========

flow/cts_leaves.tcl gains two rules, both aimed at the causes above.

- A leaf whose loads lie on both sides of a macro is split at the macro,
  whatever its spread. Leaf 76 spread only 26.5 um from its centre, under
  the 30 um that starts a split, but its registers sat on both sides of the
  capture bank u_capture/gen_set[1].u_basis_bank (x 59.8 to 76.5 um).
- A net feeding leaves whose loads are mostly buffers, a third or more of
  them made by the splits, and whose loads spread more than 50 um from
  their centre is split the same way as a leaf, so that each half has a
  driver at the same depth (split_feeders).

``make grt-slew`` (scripts/grt_slew.tcl) is added to judge a tree at global
route. It reports every pin over its slew limit at the slow corner with the
global route's parasitics, clock nets included, and fails if there is one.
On run 018's 5_1_grt.odb it fails with 26 pins (the 17 clk_fh leaf buffer
inputs and 9 clock pins of leaf 76), as it must.

5 Trial at global route
=======================

The tree and global route of run 018 were built again in two copies of its
build, from the same placement, one with split_feeders alone and one with
both rules. The stage checksums redid only those two stages. The following
table compares them with run 018.

==================================  ==============  ==================  ==============
Figure at global route              Run 018         split_feeders only  Both rules
==================================  ==============  ==================  ==============
Leaf buffers added by splits        36              36                  29 (21 at a
                                                                        macro)
Feeding nets split                  -               2 (5 buffers)       1 (2 buffers)
Hold endpoints before repair        1,183           708                 410
Hold repair                         stopped at      +20.0 ps, 1,677     +20.0 ps, 416
                                    -68.6 ps        buffers             buffers
                                    (RSZ-0064)
Setup after repair (flow's view)    +0.2 ps         +0.6 ps             +1.1 ps
Pins over the slew limit            26, all clock   3, the clk_fh       1, a data pin
(make grt-slew)                     pins            level-1 drivers     (389 ps)
                                                    (342 to 348 ps)
==================================  ==============  ==================  ==============

With split_feeders alone the miss moves one level up, to the root net of
clk_fh, which then feeds three level-1 drivers. With both rules every clock
pin is within its limit. The pin left is the D input of
u_fh/stage_west[108], driven by a placement repair buffer (BUFx2) through
36.7 fF, with 814 ps of setup slack. Run 018's routed ECO mended a net of
the same kind (u_fh/_1343_, 387.5 to 276.8 ps by a flavor swap), so it is
left to that step. Both rules are kept for the next build. Run 017's tree
had 30 nets with loads on both sides of a macro and passed, so the macro
rule is a margin on a failure that does not show every time, not a cure
that run 017 lacked.

6 What went unchecked
=====================

- The sign-off run and the project's routed steps did not run, so run 018
  gives no sign-off figure. Release 1.2 is not built yet.
- The trial stopped at global route. Detailed route, the routed ECO and
  sign-off of the changed tree have not run.
- The long wire of leaf 76 is put down to the macro from the loads' places
  and the extracted net. Its routed path was not drawn.
