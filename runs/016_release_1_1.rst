=====================================================
Run 016: Release 1.1 from a Clean Clone
=====================================================

Run 016 builds release 1.1 again, after run 015's layout check (lvs) found
4 shorts between new cells and held base wiring. It has two parts: an ECO
trial in run 015's clone, which found why the apply step's fix of run 015
did not remove the shorts, and the release run, one ``make signoff`` in a
clean clone that builds the base from synthesis, applies the ECO and signs
both releases off.

1 ECO trial in run 015's clone
==============================

Run 015's clone (base of run 014, built at fe8a43e) took commit 7a8c977 and
ran ``make eco-gds THREADS=10``. That commit has two changes to
flow/eco_apply.tcl over run 015:

- the moves of commit 6cc1036: a new cell under held M1, and a new cell
  with M2 of its own (the scan flops) under held M2, is moved like a cell
  without free M2 over its pins, with a limit of 100 rounds;
- empty module shells for the new instance path u_clip_events and its two
  synchronizers, so that OpenSTA's SPEF reader finds the pins of those
  cells. Run 015's flow sessions printed 502 STA-1650 warnings on each
  SPEF read for them (the extracted parasitics of those nets were dropped);
  this trial's check and final report printed none.

The trial ran as follows:

=================================  ==========  ===========================================
Stage                              Wall time   Result
=================================  ==========  ===========================================
Apply, placement and repair        4.3 min     351 cells; 39 access rounds, 775 moves
Route round 1                      about 15    1 marker (M2, at u_apb's new cells); 7
                                   min         cells named
Apply again, named cells moved     4.3 min
Route round 2                      836 s       484 nets, 0 markers, peak 17.8 GB
Splice                             20 s        484 touched nets, 135,764 other nets kept
Extraction, swap check             4.4 min     hold at FF +5.6 ps, setup +21.0 ps,
                                               0 slew misses; no swap, no buffer
Final report and GDS               about 10
                                   min
=================================  ==========  ===========================================

``signoff run signoff/txnc_rxc_clip.toml --only lvs,frozen`` on the result
(its own --out) passed frozen and found the same 4 shorts as run 015:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 195 s
   OPEN  lvs          6 of 7 items passed, 233 s
         fail shorts: 4 shorts: net10552 to u_capture/_0678_ to u_capture/_0776_
         to u_datapath/u_model/_03933_, the inside of u_clip_events/pending$_SDFF_PP0_
         to u_capture/net10021, net10196 to the inside of u_clip_events/held$_SDFFE_PP0P_
         to u_datapath/u_model/net10199 to u_datapath/u_model/net9466, the inside of
         u_clip_events/request$_SDFFE_PP0P_ to u_capture/_0675_ to u_capture/_0841_

(OPEN because signoff/pending then held the row txnc-rxc_clip:lvs.)

2 Cause and fix
===============

The held shapes that the apply step compares with new cells came from the
wire decoder, which gave paths, points and vias but skipped the routed
patches: a DEF RECT, a box around a path's last point, mostly the router's
minimum-area extensions. The decoder's getRect takes reference arguments,
which Tcl cannot pass. A scratch session on the trial's routed database
found an M2 patch of the base net beside each of three shorts:
u_capture/net10021 at (47.997, 109.539) um over u_clip_events/pending,
u_datapath/u_model/net10199 at (48.681, 92.691) um beside
u_clip_events/held and u_capture/_0675_ at (45.333, 105.111) um over
u_clip_events/request. Each of the three is an SDFH scan flop, with M2 of
its own. The fourth short (net10552, the scan enable near those flops) was
not traced.

Commit b919ada reads the patches from a DEF of the same database written in
the apply session (221,951 patch lines in the NETS section, every one
parsed, or the step stops), and takes the held wiring of every untouched
net rather than of the nets whose pins came near the new cells' first
places. On the trial's inputs the apply then read 1,741,993 held M2 and
415,384 held M1 shapes, flagged 200 cells in its first round and ended
after 89 rounds and 978 moves, in 450 s. The round limit went to 400. That
placement was not routed in the trial: the release run's base route then
held 41 GB of the machine's 47.

3 Release run
=============

A clean clone of commit 7a8c977 (build/ a link to an empty folder) ran
``HOME=$(mktemp -d) make signoff THREADS=10`` from 16:52 UTC. While its base
was in detailed routing, before any ECO stage had started, the clone was
fast-forwarded to b919ada, the fix of section 2; between the two commits
only flow/eco_apply.tcl changed, and no stage of the base reads it. The
stages took the times in the following table.

=================================  ==========  ===========================================
Stage                              Wall time   Result
=================================  ==========  ===========================================
Base: synthesis to global route    53 min
Base: detailed route (6 threads)   98 min      peak 43.1 GB
Base: ECO script, report, GDS      12 min      108 flavor swaps, hold +5.6 ps at FF,
                                               setup +21.0 ps at SS
ECO synthesis, generator           about 5
                                   min
Apply                              7.5 min     351 cells; 221,951 patches read; 89
                                               rounds, 978 moves
Route round 1                      about 13    1 marker (M2 short, eco_rxc_clip_net314 to
                                   min         net10592); 7 cells named
Apply again, named cells moved     7.4 min
Route round 2                      817 s       484 nets, 0 markers, peak 18.6 GB
Splice                             19 s        484 touched nets, 135,764 other nets kept
Extraction, swap check             4 min       hold at FF +5.6 ps, setup +21.0 ps;
                                               8 pins over the slew limit (below);
                                               2 cells swapped, slew not repaired
Final report and GDS               about 15
                                   min
Both sign-offs, project steps      55 min      section 4
=================================  ==========  ===========================================

The base's final DEF equals that of run 014 line for line, apart from
its comment, date and design-name lines, so the base of release 1.1 is release 1.0.1's block rebuilt
from committed files.

4 Sign-off of the release run
=============================

Both sign-off runs ran side by side at -j 5 each; runs/016_signoff_summary.txt
holds their check lines as printed. The whole ``make signoff`` took
4 h 39 min 38 s with a peak of 43.1 GB (base detailed route).

Release 1.0.1 (signoff/txnc.toml), the rebuilt base: ``SIGNOFF PASS txnc:
28 passed``, with setup +21.0 ps at SS and hold +14.3 ps at FF, as in run
014.

Release 1.1 (signoff/txnc_rxc_clip.toml): ``SIGNOFF FAIL txnc-rxc_clip (not
signed off): 26 passed; failed: lvs, electrical``.

- lvs: 0 shorts. The one failing item is the pending row
  txnc-rxc_clip:lvs, which no longer had anything to cover ("remove the
  row"); commit 8d07e3b empties the pending list. The fix of section 2
  removed run 015's 4 shorts.
- electrical: slew/func/SS and slew/shift/SS, 8 pins over 0.32 ns on two
  nets, worst product[16]/SI of model lane 1 at 0.3634 ns and
  u_clip_events/eco_rxc_clip_cell51/A at 0.3574 ns. The nets are the output
  of the new scan flop u_clip_events/pending (net eco_rxc_clip_net336, to
  three new gates and the next flop of scan chain 1) and the base scan net
  into it (u_datapath/u_model/gen_lane[1].u_cmult/gen_mult[0].u_mult/_0049_).
  The access rounds had taken pending from beside its sibling to
  (44.55, 142.83) um, 33 um from its first place and 89 um from its chain
  neighbours; the apply step repairs slew before those rounds, so it never
  saw the longer nets. flow/eco.tcl printed the same 8 pins after the route
  (364.7 ps worst with the flow's extraction) and its swap phase could not
  repair them. In run 015, whose placement differed, the flow's sessions
  had no parasitics for u_clip_events' nets (STA-1650, section 1), and
  sign-off's electrical check passed.
- frozen 5 of 5 (cells_added 351, cells_removed 0, cells_resized 0,
  cells_moved 0, nets_rerouted 484), equiv 6 of 6 (16,781 registers),
  slack 42 of 42 (setup +21.0 ps at SS, hold +12.5 ps at FF on
  u_clip_events/request's scan input), corners, crossings 13 of 13, bench
  18 of 18, coverage 99.886% of lines and 99.89% of branches, mutants 28 of
  30 and 17 of 20, gatesim 24 of 24, rtl 6 of 6, drc, routing, ir (2.84%
  VDD, 2.35% VSS), power, clocks, sdc, constrained, exceptions and macros
  passed.
- record was not applicable in this first run of the configuration
  (--record). Its rows came from a failing run, so they were not committed
  to runs/signoff.csv.

The project's steps: on the ECO'd block check_routed passed (clk_core skew
44.5 ps over 15,284 registers, insertion delay 302.7 ps, with its spoiled
inputs failing), the skew schedule passed, and the scan shift simulation
passed on all 12 chains (its broken chains failing). The four-state check
failed on both blocks, the known pessimism on rxc_i and rxc_q (266 unknown
of 1,140 checks on the base, 386 on the ECO'd block). The frozen-net step
failed: it compared nets_rerouted (484) with the 133 base nets, where on a
routed block the check counts the new nets too; commit 34e4bd6 compares it
with the whole touched list (484), and on this report the step then passes
and its spoiled list fails.

``make handoff-eco THREADS=4`` then ran on this block and its sign-off
parasitics in 16 min 24 s: read-back of every view passed, and 0 of 124
model figures lay outside 5.0 ps of flat timing. Those views are of a block
that is not signed off.

CI: a fresh clone of b919ada with an empty HOME passed 7 of 7 steps in
17 min 22 s, at nice 19 beside the release run, and a fresh clone of
4645763 (the fixes of 8d07e3b and 34e4bd6) passed 7 of 7 in 17 min 16 s.

``make eco-paths`` on the same block crashed with signal 11 in its first
session (slow corner, func), after OpenSTA found none of the new registers
by the names of the ECO's cell list (STA-0349, its message showing the
escapes of the brackets doubled). The cause was not traced, and the target
gave no figure.

5 Trial of the slew fix
=======================

Run 015's clone (base of run 014, whose DEF equals run 016's) took
flow/eco_apply.tcl of commit 8d07e3b and ran ``make eco-gds THREADS=10``.
A first version, with every base cell dont_touch, stopped in the repair
with RSZ-3006: a dont_touch load pin takes no buffer ahead of it
(ODB-1211). The committed version makes only the base drivers of the
repaired nets dont_touch.

- Apply: the first access rounds ended after 89 rounds, as in run 016.
  The repair after the moves then found 3 slew misses and inserted 5
  buffers on 3 nets (1 new cell resized). 6 more access rounds placed them,
  and a second pass added nothing. 356 cells, 489 touched nets (133 base
  nets), no base cell changed, 553 s.
- Route: round 1 left the usual marker at u_apb's new cells. Round 2
  routed 489 nets with 0 markers in 815 s at a peak of 18.5 GB; the splice
  kept 135,764 other wired nets.
- flow/eco.tcl on the extracted block: 0 pins over their slew limit,
  setup +21.0 ps at SS, hold +5.6 ps at FF; no swap, no hold repair.
- ``signoff run signoff/txnc_rxc_clip.toml --only electrical,frozen,slack``
  (own --out): electrical 13 of 13 (slew at SS 0 pins over, worst
  u_core_regs/_2132_/B2 0.3112 ns), slack 42 of 42 (setup +21.0 ps, hold
  +12.5 ps), frozen 5 of 5 (cells_added 356, cells_removed 0,
  cells_resized 0, cells_moved 0, nets_rerouted 489, equal to the touched
  list), and ``--only lvs`` (own --out) passed 7 of 7 with 0 shorts.
  ``SIGNOFF PARTIAL``: the other checks were not run on this trial.

6 What went unchecked
=====================

- Release 1.1 with the fix of 8d07e3b was not built from a clean clone nor
  given a full sign-off run, and ``--release`` was not run for it.
- The trial's base came from run 014's clone; run 016 showed that base
  equal in DEF to one rebuilt from synthesis.
- The apply step's stop on an unparsed patch line was not seen to fail on a
  bad input in a run of the step; ``make check-eco-patches`` (commit
  e96ecb8) now runs the reader itself on a spoiled DEF (section 7).
- The fourth short of run 015 (net10552, a scan enable net) was not traced
  to a patch; it was gone in run 016.
- The DRT-1231 path of the route (a new cell blocking a neighbour's pin
  access) was not met.

7 Slack of the ECO's paths, after the fix of make eco-paths
============================================================

Two faults of scripts/eco_paths.tcl made the crash of section 4, found in
sessions of OpenROAD on run 016's block (in its clone) and its sign-off
parasitics:

- The cell names went to get_cells wrapped by ``[list]``. The five names
  with escaped brackets (``u_clip_events/release_delay\[2\]$_SDFF_PP1_``)
  then matched nothing, which STA-0349 reported; passed as they stand, each
  matches one cell. The script now stops if a name matches other than one
  cell, or a register has other than one D pin.
- With every name found, the session still ended with signal 11: a min
  search (``find_timing_paths -path_delay min``) made while the path objects
  of the max search on the same pins were still held. The min searches
  alone returned for all 15 register inputs. The script now searches one pin
  at a time and reads each search's slack and endpoint before the next.

``make eco-paths THREADS=4`` with those changes then ran on run 016's
block in 420 s and passed (ps, worst of each class, the sign-off SPEF of
each corner):

======  =====  ====================  =====  =====  ==========================================
corner  mode   class                 setup  hold   worst setup endpoint
======  =====  ====================  =====  =====  ==========================================
slow    func   into new registers    258.3   70.8  u_datapath/u_cancel/clip$_SDFF_PP0_/D
slow    func   from new registers    401.0   70.8  u_clip_events/pending$_SDFF_PP0_/D
slow    func   through gates ahead   358.9  173.7  u_apb/apb_prdata[8]$_SDFF_PP0_/D
slow    shift  into new registers    575.5   70.8  u_clip_events/cause_set$_SDFF_PN0_/D
slow    shift  from new registers    575.5   70.8  u_clip_events/cause_set$_SDFF_PN0_/D
slow    shift  through gates ahead   358.9  173.7  u_apb/apb_prdata[8]$_SDFF_PP0_/D
fast    func   into new registers    563.6   28.0  u_datapath/u_cancel/clip$_SDFF_PP0_/D
fast    func   from new registers    664.6   28.0  u_clip_events/pending$_SDFF_PP0_/D
fast    func   through gates ahead   646.3   77.5  u_apb/apb_prdata[8]$_SDFF_PP0_/D
fast    shift  into new registers    737.3   28.0  u_clip_events/cause_set$_SDFF_PN0_/D
fast    shift  from new registers    737.3   28.0  u_clip_events/cause_set$_SDFF_PN0_/D
fast    shift  through gates ahead   646.3   77.5  u_apb/apb_prdata[8]$_SDFF_PP0_/D
======  =====  ====================  =====  =====  ==========================================

Each class of new registers has 15 pins and the gates ahead 2. In every
session one register input had no setup or no hold path: the first stage
of the request synchronizer, whose input comes from clk_core. These are the
figures of run 016's block, which fails signal slew and is not signed off;
the block of the slew fix has not been measured by this target.
