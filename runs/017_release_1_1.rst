=====================================================
Run 017: Release 1.1 from a clean clone, signed off
=====================================================

Run 017 is release 1.1 built again from a clean clone, now with the repair
after the apply step's moves (commit 8d07e3b) that run 016 lacked. It is
one ``make signoff THREADS=10`` that rebuilt the base from synthesis,
applied the RXC_CLIP ECO on its routed database, and signed off both
releases, followed by the record rows, the release bars and the hand-off
views of release 1.1.

1 How it was run
================

.. code-block:: text

   git clone <project> txnc && cd txnc               # at 9760120
   ln -s /var/cache/<empty folder> build
   HOME=$(mktemp -d) make signoff THREADS=10           # 4 h 42 min 07 s, peak 43.0 GB
   # runs/signoff.csv rows of release 1.1 committed (52923e8), then:
   git checkout runs/signoff.csv && git pull --ff-only # to 52923e8
   signoff run signoff/txnc_rxc_clip.toml --release -j 10 --out build/signoff_release_rxc_clip
   make handoff-eco THREADS=4                           # beside the release run
   make eco-paths THREADS=4                             # beside the release run

The commits pulled after ``make signoff`` (e96ecb8, 9a0790f, 52923e8)
change the project's check of the ECO's patch reader, the script of
``make eco-paths``, records and runs/signoff.csv; no stage of the flow reads
them, and the release run judged the block that ``make signoff`` built.

====================================  ==========  ===============================================
Stage                                 Wall time   Result
====================================  ==========  ===============================================
Base: synthesis to global route       47 min      (from 22:54 to 23:41 UTC)
Base: detailed route (6 threads)      101 min     0 violations, peak 43.0 GB
Base: ECO, final report, GDS          13 min      final DEF equal to run 016's line for line
                                                  (comment, date and design lines left out)
ECO: patch, synthesis, generator      5 min
ECO: apply, round 1                   499 s       347 cells, 5 repair buffers after the moves,
                                                  991 moves for free M2
ECO: route, round 1                   about 14 m  1 marker, beside u_apb's new cells (as in runs
                                                  015 and 016); the 7 cells are moved
ECO: apply, round 2                   532 s       the same cells, 979 moves
ECO: route, round 2 (6 threads)       834 s       489 nets, 0 markers, peak 18.4 GB
ECO: splice, checks, report, GDS      12 min
Both sign-offs and project steps      56 min      SIGNOFF PASS for both; 10 of 12 project steps
====================================  ==========  ===============================================

2 Sign-off in make signoff
==========================

runs/017_signoff_summary.txt holds the check lines as printed.

- Release 1.1: ``SIGNOFF PASS txnc-rxc_clip: 28 passed; not applicable:
  lock, antenna, rebuilt, levels, faults, record``. This first run of the
  configuration used ``--record``, which wrote the 14 figures of
  txnc-rxc_clip to runs/signoff.csv (commit 52923e8).
- Release 1.0.1, the base: ``SIGNOFF PASS txnc: 28 passed``, record 16 of
  16.

Figures of release 1.1 from the sign-off report:

========================  ========================================================
Figure                    Run 017
========================  ========================================================
Setup slack               +21.0 ps (func, SS); shift +358.9 ps (SS)
Hold slack                +12.5 ps (FF, both modes)
Signal slew               0 pins over in 12 views; worst 0.3112 ns at SS
                          (u_core_regs/_2132_/B2), limit 0.32 ns
Frozen base               5 of 5: cells_added 356, removed, resized and moved 0,
                          nets_rerouted 489
Static IR drop            2.84% (19.88 mV)
Coverage                  99.886% of lines, 99.890% of branches
Mutants                   93.3% of the full draw, 85.0% of the control draw
Power                     104.143 mW
Cell area                 18,848.8 um2 (release 1.0.1: 18,783)
Clock skew, port skew     63.5 ps, 47.6 ps (the command's figures)
========================  ========================================================

Project steps (scripts/signoff.sh): on the ECO'd block check_routed passed
(clk_core skew 44.5 ps over 15,284 registers, insertion 302.7 ps), and so
did the skew schedule, the scan shift simulation on all 12 chains (the
spoiled run failed on chains 4 and 9, as it must), and the frozen-net step
(489 rerouted against 489 touched; the spoiled list failed). The
four-state check failed on both netlists, the known pessimism (266 of
1,140 unknown on release 1.0.1, 386 on release 1.1; README, section Open).

3 Slack of the ECO's paths
==========================

``make eco-paths THREADS=4`` on this block, with the script of 9a0790f,
passed in 407 s (ps, worst of each class):

======  =====  ====================  =====  =====  ==========================================
corner  mode   class                 setup  hold   worst setup endpoint
======  =====  ====================  =====  =====  ==========================================
slow    func   into new registers    255.5   70.8  u_datapath/u_cancel/clip$_SDFF_PP0_/D
slow    func   from new registers    456.2   70.8  u_clip_events/held$_SDFFE_PP0P_/D
slow    func   through gates ahead   358.9  173.8  u_apb/apb_prdata[8]$_SDFF_PP0_/D
slow    shift  into new registers    573.6   70.8  u_clip_events/cause_set$_SDFF_PN0_/D
slow    shift  from new registers    573.6   70.8  u_clip_events/cause_set$_SDFF_PN0_/D
slow    shift  through gates ahead   358.9  173.8  u_apb/apb_prdata[8]$_SDFF_PP0_/D
fast    func   into new registers    562.1   28.0  u_datapath/u_cancel/clip$_SDFF_PP0_/D
fast    func   from new registers    688.2   28.0  u_clip_events/held$_SDFFE_PP0P_/D
fast    func   through gates ahead   646.3   77.5  u_apb/apb_prdata[8]$_SDFF_PP0_/D
fast    shift  into new registers    735.7   28.0  u_clip_events/cause_set$_SDFF_PN0_/D
fast    shift  from new registers    735.7   28.0  u_clip_events/cause_set$_SDFF_PN0_/D
fast    shift  through gates ahead   646.3   77.5  u_apb/apb_prdata[8]$_SDFF_PP0_/D
======  =====  ====================  =====  =====  ==========================================

One of the 15 register inputs has no setup or no hold path in each session:
the first stage of the request synchronizer, whose input comes from
clk_core.

4 Release bars
==============

After runs/signoff.csv had the rows of release 1.1 (52923e8),
``signoff run signoff/txnc_rxc_clip.toml --release -j 10 --out
build/signoff_release_rxc_clip`` gave ``SIGNOFF PASS txnc-rxc_clip: 29
passed; not applicable: lock, antenna, rebuilt, levels, faults`` in 1,890 s
(31 min 30 s), with record 16 of 16 (runs/017_signoff_summary.txt, last
part).

5 Hand-off views
================

``make handoff-eco THREADS=4`` wrote the views of release 1.1 from this
block and its sign-off parasitics into build/handoff_rxc_clip in 936 s,
beside the release run. Its read-back check passed (``HANDOFF_CHECK
PASS``: 0 of 124 figures of the models outside 5.0 ps of flat timing), and
the spoiled views failed it with 4 failures (31 of 124 outside), as they
must.

6 What went unchecked
=====================

- lock is not applicable in the clone, which has no copy of the
  specification's lock; ``signoff lock`` in the working checkout gave LOCK
  PASS (0 of 1 locked files missing or changed).
- The four-state check's failure is the pessimism described in the
  Verification Plan, section 5; it was not cleared.
- The round-1 route marker beside u_apb's new cells was not traced; the
  second round, with those cells moved, is clean, as in runs 015 and 016.
