====================================
Run 004: First Full Pass, Trial RTL
====================================

The placed database of run 002 (RTL of commit 3a9e2a5, before the engine was
re-pipelined) was taken through the clock tree, global and detailed routing,
fill, the final report and GDS, and then through one full
``signoff run signoff/txnc.toml`` in both modes at the SS, TT and FF corners.
It ran while the engine fix of run 003 was written, so that every later
stage and check was tried once at full size. Its timing is that of the old
engine and says nothing about the fixed one.

The flow files were those of commit 7eb3779 with three differences: the tree
used LVT BUFx12 buffers with the default leaf clusters, the first version of
flow/cts_post.tcl moved only the macro pins (the scheduled pins still shared
their unit's gate), and the repair after the tree fixed hold alone
(TXNC_REPAIR=hold, SKIP_INCREMENTAL_REPAIR=1), because setup repair against a
635 ps miss would have taken hours and changed nothing that was judged.

1 Stages
========

The stages are given in the following table.

=====================  =========================================================
Stage                  Result
=====================  =========================================================
Clock tree             29 s for the tree, 20 min for the macro pins and repair
Hold repair            3,427 buffers, 1.26% of the standard-cell area
Global route, first    0 overflow, 21.7% of the resources used, M2 42.3%
Detailed route, first  40,527 violations after iteration 0, most of them on M2
                       (end-of-line keep-out 12,774, shorts 3,652). Stopped by
                       the kernel for memory in iteration 1 at 42 GB
Global route, second   M2 at 0.50 and M3 at 0.35 of capacity (flow/grt_pre.tcl):
                       0 overflow, 24.2% used, M2 49.9%
Detailed route         6 threads, 96 min, peak 42.6 GB. Violations after each
                       iteration: 34,001, 4,101, 2,639, 65, 13, 13, then 1
Final                  758,354 um of wire, 1,388,677 vias, 148,743 cells
=====================  =========================================================

The one violation left is an M4 spacing marker at a pin of the output bank
of set 1 (u_capture/outrx_rdata[64]).

2 Sign-off
==========

The run ended in ``SIGNOFF FAIL``. The lines of each check are in
004_signoff_summary.txt. The checks that failed are given in the following
table.

===========  =============================================================
Check        Figure
===========  =============================================================
slack        setup -827 ps at SS, -411 ps at TT, -177 ps at FF (old engine,
             listed as pending). Hold -21 ps at SS and -26 ps at TT on
             fronthaul inputs (fhi_data), -44 ps at FF on a scan path
             into u_rls/u_ctrl. Shift mode setup +420 ps at SS
clocks       port skew 53 ps against 47 ps at SS: 3 of 16 port registers
             of clk_core, the worst a chain end in u_rls/u_vectors
electrical   156 pins over the 320 ps slew limit at SS, the worst the
             enable of the capture clock gate (568 ps), because no repair
             of the design ran after the tree
crossings    1,720 crossings with no entry in the configuration
structure    apb_paddr[0] and apb_paddr[1] are not read
drc          324 markers of M6.W.2 (M6 wider than 640 nm across its run)
             and 59 of V7.M7.EN.1, all in the M5 to M8 via stacks of the
             power grid
ir           5.58% on VDD at the filter matrix and 4.32% on VSS at the
             delay line RAM, against 3%
routing      the one M4 spacing marker of section 1
record       runs/signoff.csv has no row yet
===========  =============================================================

Every other check passed: lock, design, bench, coverage, mutants, gatesim
(24 of 24 on the synthesized and the final netlist), size, equiv, rtl,
placement, macros, grid, lvs, parasitics, corners, sdc, constrained,
exceptions, power and goals. Power on the workload at the typical corner
was 112.1 mW, of which 40.2 mW in the macros and 16.7 mW in the clock.

3 Project checks
================

The project's own checks on the same routed database gave the following
figures (scripts/check_routed.tcl with the extracted SPEF of the final
report).

================================  ==================  ====================
Measure                           Figure              Limit
================================  ==================  ====================
clk_core insertion delay          552.2 ps            at most 350 ps
Mean register arrival             431.1 ps            about 300 ps planned
Skew without offsets              137.4 ps            at most 80 ps
Basis bank 0, bank 1              -108.2, -93.4 ps    -80 ps within 15 ps
Filter, model matrix read clock   -88.7, -126.9 ps    -100 ps within 15 ps
Hold-buffer area                  1.26%               under 8%
SLVT share                        21.2%               at most 35%
Utilization                       58.8%
Scan shift                        PASS, 12 chains
Four-state check on the netlist   PASS, 1,140 checks
================================  ==================  ====================

The scan shift simulation and the four-state check first failed to compile,
because the netlist written from the routed database holds fillers and
decaps, which have no simulation model. Both scripts now leave physical-only
cells out of the netlist they write.

4 Diagnosis and fixes
=====================

The clock tree is the largest miss. The engine sat behind one clock gate,
and the tree builder balanced every other register to its deep gated
subtree with delay buffers at the root. A trial build of the tree alone on
the placed database gave a mean of 512 ps with LVT buffers and 448 ps with
SLVT, and 30-sink leaf clusters took another 7 ps off, so the flow now uses
SLVT tree buffers with 30-sink leaves. The scheduled pins missed their
offsets because they shared their unit's gate. The re-pipelined RTL gives
each of them a gate of its own.

The drc markers come from the power grid: where a 0.12 um M5 strap meets a
1.6 um M8 strap, pdngen's via stack leaves an M6 landing 1.6 um tall. The
fix, not yet made, is a narrower M8 strap where the stacks land, or stacks
on M6 straps, and it needs a new floorplan. The IR drop needs more metal
over the macros, whose supply pins see the largest currents.

The crossings and the unread address bits are entered in
signoff/txnc.toml with their reasons after this run, and have not yet been
judged by a sign-off run.

5 Not checked
=============

The macros' timing and power rest on their typical-only views, so every
figure through a macro is an estimate. The drc deck ran on 90 of the die's
450 windows, as the command chooses.
