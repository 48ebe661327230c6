======================
Release 1.0.1 Record
======================

Release 1.0.1 is the routed block of run 014: the RTL of commit 8c0cc84
and the flow of commit fe8a43e, built and signed off by one ``make signoff
THREADS=10`` in a clean clone. The one change to the design since release
1.0 takes the two always-zero bits of the first-order term out of lane 0 of
the model's multiplier (section 3). The block is signed off: ``SIGNOFF
PASS`` in ``make signoff``, with the record check passing against the
figures of release 1.0, and ``SIGNOFF PASS`` under the release bars (``--release``). One of the
project's own steps
fails, the four-state check on the routed netlist (section 2). Release 1.0
(runs/RELEASE_1.0.rst, commit 145037e) stays on record as it was. A git tag
does not travel with the repository as it lands, so this record names
commits only.

1 How it was built
==================

A clean clone of the repository was made at commit fe8a43e under
/var/cache, with build/ a link to an empty folder beside it, and the
commands below were run in it. Beside it the machine ran the checks of
run 013, the testbench work of commit 4bbcfde (at most 3 threads) and a
fresh-clone CI run at nice 19 during placement and the clock tree.

.. code-block:: text

   make signoff THREADS=10        # at fe8a43e: synthesis to GDS, then sign-off; 3 h 17 min
   git pull                       # to bbd9360: testbench and documents only
   signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release
   make handoff THREADS=4         # beside the release run

The stages took the times in the following table. Detailed routing runs at
most 6 threads (commit fe8a43e), since it peaked at 42.8 GB here.

=================================  ==========  =========================================
Stage                              Wall time   Result
=================================  ==========  =========================================
Synthesis and floorplan            9 min       131,364 cells
Placement                          20 min
Clock tree and its repair          13 min      5,712 hold buffers at the tree
Global route and repair            13 min
Detailed route (6 threads)         100 min     0 violations, 42.8 GB
ECO and final report               5 min       108 flavor swaps, no buffer; flow hold at
                                               FF +3.6 to +5.6 ps, setup +21.0 ps
GDS                                7 min
Sign-off and project steps         30 min      SIGNOFF PASS; 4 of 5 project steps
=================================  ==========  =========================================

The commit pulled after ``make signoff`` changes tb/txnc_tb.sv (the filter
swap search of commit 4bbcfde) and documents, which no stage of the flow
reads; make rebuilt nothing, and the release run judged the same block
with that testbench.

2 Sign-off
==========

The sign-off run inside ``make signoff`` gave ``SIGNOFF PASS txnc: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
(lock is not applicable because the clone has no ../shared/lock; ``signoff
lock`` in the working checkout gives LOCK PASS). The record check passed
16 of 16 figures within 2% of runs/signoff.csv, the figures of release
1.0, so that file is unchanged. The figures that moved are in the
following table.

====================  ===========  =============  ========================
Figure                Release 1.0  Release 1.0.1  Record band (2%)
====================  ===========  =============  ========================
setup_slack_ns        0.022275     0.021017       0.0188 (2% of period)
hold_slack_ns         0.01187      0.014293       0.0188
power_mw              105.12       104.07         2.1
cell_area_um2         18,783       18,814         376
synth_cells           130,880      131,364        2,620
timed_endpoints       68,522       68,476         1,370
wire_length_um        724,870      728,968        14,500
====================  ===========  =============  ========================

Of the project's five steps (RELEASE_1.0.1_signoff.txt), the routed check
with its spoiled copy and the ECO's spoiled report, the skew schedule and
the scan shift simulation passed. The four-state check on the routed
netlist failed: rxc_i and rxc_q are unknown in 266 of 1,140 checks, while
the run with unknown receive samples failed as it must. A scratch copy of
the bench that prints every unknown check, not only the first ten, showed
all 266 on rxc_i and rxc_q; the control outputs and fho_data stayed known.
The same failure
shows on the synthesized netlist of commit 8c0cc84, and the synthesized
netlist of release 1.0's RTL passes. A probe of every flop of the model in
that simulation found bit 40 of the q sums of lanes 1 and 2 unknown for
the whole run, while the lane products and the slot phase are known: their
synthesized next-state gates do not mask the register's own unknown start
value when the sum reloads in phase 2. The rtl and equiv proofs and the
gate-level bench runs from random starts pass on this netlist, so the
function is right and the miss is a pessimism of the four-state
simulation. It stays open (README; Verification Plan, section 5); a clear
of the lane sums at reset is the likely remedy and needs a new netlist.

3 The rtl check and the release bars
====================================

Release 1.0's release run failed rtl on a third, optimised reading of the
RTL, and its record gave the reason 'tool:' without a test of why the
command turned to that reading. Its folder did not survive the machine
change, so this section rests on new runs (runs/013_rtl_points.txt).

- On the synthesized netlist of release 1.0's RTL, the rtl check leaves 4
  points on random runs, bits 0 and 1 of the i and q sums of lane 0 of the
  model, in a plain run (352 s) and in a full ``--release`` run (1,213 s).
  The release run passed rtl with the same note and its folder holds the
  two written readings only, so the release bars accepted the 4 points
  there and did not turn to a third reading on that netlist.
- The cones of the 4 registers are small and alike in all lanes, in the
  check's own reading of the RTL and in the netlist, and lanes 0 and 1 have
  the same 130 registers without a flop of their own name. Lane 0 alone
  multiplies only the first-order term, the sample scaled by four, so bits
  0 and 1 of its operands and products are zero in every reachable state.
  Not storing the zero bits in the basis left the 4 points; taking them out
  of lane 0's multiplier (commit 8c0cc84) proved every point. How the
  command reached "undecided" on those bits was not read: its register
  proof leaves no script or log in the folder.
- Names that differ by hierarchy, such as the RTL's cfg_delay against the
  netlist's u_core_regs.cfg_delay in release 1.0's failing list: in the
  command's written reading the register's output net carries four names
  (cfg_delay, u_core_regs.cfg_delay, u_datapath.cfg_delay and
  u_datapath.u_delay.cfg_delay), since the top level's wire has the
  register's own name, and synthesis keeps the register's own name
  (u_core_regs.cfg_delay[0]). The written readings pair it, while release
  1.0's report named it by the top-level name alone (cfg_delay[6]), as
  its optimised reading had left it.
- On run 014's routed netlist, the rtl check inside ``make signoff`` proved
  17,709 of 17,709 next states, 332 of 332 outputs and 761 of 761 macro
  inputs, with no point on random runs. The release run proved the same
  (6 of 6 items, 1,731 s); its rtl folder holds the two written readings
  only (read_verilog-written and read_slang-written) and an empty
  points.txt.

``signoff run signoff/txnc.toml --release -j 10 --out
build/signoff_release`` gave ``SIGNOFF PASS txnc: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`` in 32 min 18
s (excerpt in RELEASE_1.0.1_signoff.txt). With the testbench of commit
4bbcfde its mutant check caught 28 of 30 and 17 of 20 in control (93.3%
and 85.0%), against 28 and 16 in ``make signoff``; the survivors left are
those that the Verification Plan, section 4.3, explains. The 'tool:'
reason of release 1.0's rtl row is therefore withdrawn: with every point
proved in the plain readings the release bars pass rtl, and the command
was not shown to be wrong. Why release 1.0's release run turned to the
optimised reading on its final netlist, when the same bars on its
synthesized netlist did not, was not established, since that run's folder
is gone.

4 Hand-off views
================

``make handoff THREADS=4`` ran beside the release run (18 min 36 s) on
run 014's block and the parasitics of the sign-off run inside ``make
signoff``. Each corner's model and early view were written in a session of
their own. The read-back check passed (HANDOFF_CHECK PASS): outline, pin
shapes and labels, the pins of the four models, the four standalone
constraint files, and 124 of 124 model figures within 0.01 ps of flat
timing. The spoiled views failed it as they must (4 failures, 31 of 124
figures outside 5 ps). The fronthaul figures of the views are those of the
Integration Notes, section 3.

5 What was not run or stays open
================================

- The four-state check on the routed netlist (section 2).
- The ECO's buffer branch was not exercised: no hold miss was left after
  the flavor swaps, and its route on the full block is still open (run 012).
- No separate ``--record`` run was kept: one was started beside the
  sign-off run as a fallback and stopped once the record check had passed.
- Flat timing across a hierarchy does not apply (one flat block). The
  fresh-clone CI runs passed at fe8a43e (6 of 6 steps, 19 min 45 s at
  nice 19 beside the build) and at 44dc3cf, this record's commit (6 of 6,
  23 min 52 s alone).
- The clone has no ../shared/lock, so the lock check was not applicable in
  both runs; ``signoff lock`` in the working checkout gives LOCK PASS.
