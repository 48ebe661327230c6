============
Run Records
============

Every run that decided something has a record in this folder. The runs are
listed in the following table. Timing is at the slow corner with 5% derates
and the specified uncertainty, ideal clocks before the tree. Overflow is that
of a trial global route. A dash means the stage did not produce the figure.

=====  ========  ====================  ========  ===========  =========  ========  =======  ==========  ================
Run    Commit    Stage reached         WNS (ps)  TNS (ns)     Hold (ps)  Overflow  DRC      Instances   Area (um2)
=====  ========  ====================  ========  ===========  =========  ========  =======  ==========  ================
001    f5ca3b5   synthesis, depths     -         -            -          -         -        133,575     22,045 (cells
                 3, 4 and 5                                                                             and macros)
002    2ffa2e8   global and detailed   -635      -426.2       -8.2       0         -        148,258     24,211 (19,132
                 placement                                                                              cells)
003    d74b23c   global and detailed   +63.3     0            -7.1       -         -        132,654     23,169 (18,089
                 placement                                                                              cells)
004    3a9e2a5   detailed route, GDS,  -827      -762.2       -44        0         1, 383   148,743     24,766 (19,686
       (RTL)     full sign-off         (extr.)   (extr.)      (FF)                 (deck)               cells)
005    d74b23c   clock tree and        -127.3    -10.2        -33.4      0         -        139,426     24,226 (19,146
                 repair, global        (-716.7   (-34.8 at                                              cells)
                 route                 at GRT)   GRT)
006    d74b23c   detailed route, GDS,  +1.9      0            -6.8       0         1, 0     -           18,417 cells
       (RTL)     full sign-off         (extr.)   (extr.)      (SS)
007    ee13972   detailed route, GDS,  +16.5     0            +2.1       0         1, 0     132,188     18,453 cells
       (flow)    full sign-off         (extr.)   (extr.)      (FF)
008    22fd9d0   synthesis to GDS,     +17.6     0            +11.8      0         0, 0     135,262     18,737 cells
       (flow)    full sign-off         (extr.)   (extr.)      (FF)
009    2d3afad   clean clone to GDS,   +22.3     0            +11.9      0         0, 0     135,396     18,783 cells
       (flow)    full sign-off         (extr.)   (extr.)      (FF)
010    21093e0   final stage of 009    +22.3     0            +11.9      0         0, 0     135,396     18,783 cells
       (ECO)     with the swap ECO,    (extr.)   (extr.)      (FF)
                 SIGNOFF PASS
014    fe8a43e   clean clone to GDS,   +21.0     0            +14.3      0         0, 0     135,806     18,814 cells
       (RTL)     one make signoff,     (extr.)   (extr.)      (FF)
                 SIGNOFF PASS
015    27e03d5   RXC_CLIP ECO on run   +21.0     0            +5.6       -         0, lvs   +351        -
       (ECO)     014's block, one      (flow)    (flow)       (FF,                 4        cells
                 make signoff, lvs                            flow)                shorts
                 FAIL (4 shorts)
016    b919ada   clean clone to GDS    +21.0     0            +12.5      0         0, 0     +351        -
       (ECO)     and ECO, one make     (extr.)   (extr.)      (FF)                          cells
                 signoff, slew FAIL
                 (8 pins)
017    9760120   clean clone to GDS    +21.0     0            +12.5      0         0, 0     +356        18,849
       (ECO)     and ECO, one make     (extr.)   (extr.)      (FF)                          cells       cells
                 signoff, SIGNOFF
                 PASS
018    2966e19   clean clone to        +9.1      not read     -48.1      0         0, -     143,433     19,127
       (RTL)     detailed route, the   (flow                  (FF,                          (GRT)       cells
                 flow's ECO; stopped   ECO)                   flow                                      (GRT)
                 (clk_fh slew 459 ps)                         ECO)
019    ad90c80   clean clone to GDS,   +12.8     0            +5.1       0         0, 0     141,581     18,794
       (RTL,     one make signoff,     (extr.)   (extr.)      (FF)                          (GRT)       cells
       grid)     SIGNOFF PASS
020    ebc2c0c   clean clone to GDS,   +10.5     0            +5.6       0         0, 0     141,644     18,803
       (RTL)     make signoff: rtl     (extr.)   (extr.)      (FF)                          (GRT)       cells
                 and check_routed
                 FAIL (clk_core skew
                 96.4 ps)
021    7590e6e   final stage of 020    +10.3     0            +3.7       -         0, 0     135,835     18,807
       (ECO)     with the clock split                         (FF)                          (placed)    cells
                 and hold ECO, one
                 make signoff,
                 SIGNOFF PASS
=====  ========  ====================  ========  ===========  =========  ========  =======  ==========  ================

Run 003 has the RTL of commit d74b23c and the flow of commit 7eb3779, and
run 005 the same RTL with the flow of commit 5e0b0a0. Run
004 has the RTL of commit 3a9e2a5, before the engine fix, and its timing is
that of the old engine, from extracted parasitics with the tree built. Its
DRC column gives the router's markers and those of the sign-off deck.

Run 006 has the RTL of commit d74b23c and the flow of commit 9481f67. Its
instance count is left out because the count of the final netlist was not
read (006_routed_pass.rst, section 3).

Run 007 has the RTL of commit d74b23c, the placement of run 006 and the
flow of commit ee13972 from the clock tree on.

Run 008 is rebuilt from synthesis with the RTL of commit f3972e7 and the
flow of commit 22fd9d0 (008_closure.rst).

Run 009 is the release build: a clean clone, with the RTL of commit
f3972e7 and the flow of commit 2d3afad, the third clock tree
(009_closure.rst). Its synthesized netlist and placement equal run 008's.

Run 010 is run 009's routed database, with the final stage built again by
the flavor-swap ECO of commit 21093e0 in the same clone (010_eco.rst).

Run 011 built the hand-off views of run 010 again, with an early timing
view per corner (commit 0a5d62b, 011_handoff.rst). It changed nothing in
the block, so it has no row in the table.

Run 012 tried the ECO's buffer branch on the same block in a scratch
folder (012_eco_route_trial.rst); it changed nothing in the release.

Run 013 ran the rtl check on synthesized netlists only, to find why 4
points rested on random runs (013_rtl_points.txt). Its fix, commit 8c0cc84,
is the one RTL change of run 014.

Run 014 is release 1.0.1: one ``make signoff THREADS=10`` in a clean clone
at commit fe8a43e, with the RTL of 8c0cc84, from synthesis to GDS and
sign-off (RELEASE_1.0.1.rst).

Run 015 is release 1.1: the RXC_CLIP ECO of commit 27e03d5 on run 014's
routed block, in the clone of run 014, by ``make signoff THREADS=10``
(015_eco_rxc_clip.rst, RELEASE_1.1.rst). Its timing is that of flow/eco.tcl on the
extracted block; sign-off's slack check passed.

Run 016 is release 1.1 again, from a clean clone: one ``make signoff
THREADS=10`` that built the base from synthesis (equal to run 014's in
DEF), applied the ECO at b919ada and signed both off (016_release_1_1.rst,
016_signoff_summary.txt). Release 1.0.1 passed again; release 1.1 failed
signal slew. Its ECO trials in run 015's clone are in the same record.

Run 018 is the first build of release 1.2 from a clean clone at 2966e19,
with cause 8 in the RTL and the model's lane sums cleared at reset. It was
stopped in the flow's ECO route, before sign-off, on a slew miss of the
clk_fh tree. The four-state check passed on its routed netlist, and the
trial of the tree change at global route is in the same record
(018_release_1_2.rst).

Run 019 is release 1.2 from a clean clone at ad90c80, with the mends of
REFIT_MODE 2 after a stream restart and of the filter block start, and the
power grid for the block's 2% static drop per rail. One ``make signoff
THREADS=10`` built it from synthesis and gave ``SIGNOFF PASS`` with all six
project steps passed (019_release_1_2.rst, 019_signoff_summary.txt). Its
release bars gave ``SIGNOFF PASS`` at 85c49c5, after a first run at 6e34cef
failed the rtl check, and its hand-off views passed their read-back check
(RELEASE_1.2.rst, RELEASE_1.2_signoff.txt).

Run 020 is release 1.2.1 from a clean clone at ebc2c0c, whose one RTL
change makes REFIT_MODE 2 take model refits after a stream restart until
one swaps. It was built to GDS there, and ``make signoff THREADS=10`` ran
after a pull to c07bdeb, which changed no input of the flow. The sign-off
command failed only its rtl check, on the optimised reading of the RTL, and
check_routed failed on clk_core skew and insertion delay behind one level-5
clock net (020_release_1_2_1.rst, 020_signoff_summary.txt).

Run 021 is release 1.2.1 as signed off: run 020's build, whose finishing
stage the flow of 7590e6e redid with the clock split of
clknet_5_14_0_clk_core_regs and 56 hold buffers, each routed as the
touched nets alone. One ``make signoff THREADS=10`` gave ``SIGNOFF PASS``
with all six project steps passed, clk_core skew 53.9 ps and insertion
delay 312.7 ps (021_release_1_2_1_clock_eco.rst, 021_signoff_summary.txt).
Its release bars gave ``SIGNOFF PASS`` at 8dbd84d, and its hand-off views
passed their read-back check (RELEASE_1.2.1.rst, RELEASE_1.2.1_signoff.txt).

Run 017 is release 1.1 from a clean clone at 9760120, with the repair
after the apply step's moves of 8d07e3b: one ``make signoff THREADS=10``
from synthesis through the ECO to both sign-offs, each ``SIGNOFF PASS``,
then the release bars and the hand-off views (017_release_1_1.rst,
017_signoff_summary.txt, RELEASE_1.1.rst).

The skew schedule (skew_schedule.csv) has one row for each scheduled clock
pin and group of paths that it serves: its planned offset, which the clock
tree hook reads from constraints/skew_plan.csv, and the routed offset and the
setup slack as built and with the pin balanced, which
scripts/skew_schedule.tcl wrote from the routed database of run 021.
