====================
Release 1.0 Record
====================

Release 1.0 is the routed block of run 008: RTL of commit f3972e7, flow of
commit 22fd9d0, pending list and recorded figures of commit c1af463. The
block is not signed off.

1 How it was built
==================

The release was not built by one ``make signoff`` from a clean clone. The
stages of run 008 were run one by one with ``make`` in the working checkout,
each at the commit named in runs/008_closure.rst, and the flow files did not
change after the stage that reads them ran. Synthesis ran in a separate work
folder and its results were copied in; placement was restarted once after
the clock pin change; the clock tree stage ran three times as the gate
rules were fixed; the hold ECO's route was stopped (008_closure.rst,
section 6) and the block was finished with ``make gds TXNC_ECO_REPAIR=0``.
A clean-clone rebuild takes about four hours on this machine and did not fit
in the session.

2 Sign-off
==========

``signoff run signoff/txnc.toml --record -j 12`` on commit 21468bb gave
``SIGNOFF FAIL`` with 27 checks passed and clocks failed
(008_signoff_summary.txt). With the misses listed in signoff/pending
(commit c1af463), ``signoff run signoff/txnc.toml -j 12`` (the record check
comparing against runs/signoff.csv) gave:

``SIGNOFF OPEN txnc (not signed off): 28 passed; open: clocks`` in 33 min,
with the record check passing 16 of 16 figures against runs/signoff.csv
(excerpt in RELEASE_1.0_signoff.txt). Every failing item stands under a
pending row.

``--release`` was not run, because the block is not signed off.

3 Open rows
===========

The open rows and their figures are given in the following table.

==========================  =====================================================
Row                         Figure (run 008)
==========================  =====================================================
txnc:clocks:port_skew/*     67.3 ps at SS against 47.1 ps, 2 of 16 clk_core port
                            registers
txnc:clocks:slew/*          100.4 ps at TT against 60 ps, 17 of 16,675 clock pins
clock_insertion             360.4 ps against 350 ps
clock_skew                  84.3 ps against 80 ps
==========================  =====================================================

4 Project checks
================

scripts/check_routed.tcl failed on the rows above and passed the rest;
scripts/skew_schedule.tcl passed; scripts/scan_shift.sh and
scripts/x_check.sh netlist passed. Their spoiled inputs failed.

5 Hand-off views
================

``make handoff`` built the GDS, LEF, netlist with scan, SPEF at SS and FF,
one Liberty model per corner, the standalone constraints of each mode and
corner and the skew schedule into build/handoff (16 min 35 s). Its
read-back check passed the pins, the models' pins and the constraints, and
failed on the models' early clock-to-output, which equals the late one and
reads up to 21 ps later than flat timing (runs/008_handoff.rst).
