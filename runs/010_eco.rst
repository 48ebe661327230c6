=================================================
Run 010: Flavor-Swap ECO on the Release Database
=================================================

Run 010 is run 009's routed block with the final stage built again by the
ECO of commit 21093e0. The clean clone of run 009 was brought to commit
b302053 (ECO swap phase, pending list emptied) and ran ``make gds
THREADS=8``. No file that synthesis, placement, the clock tree or routing
reads changed after run 009: make redid only the final stage, from the same
routed database (5_route.odb, checksum prefix f2b014afe1e2 in both runs).

1 Cause and fix
===============

Run 009 failed one sign-off check, electrical, on the signal slew of two
nets (009_closure.rst, section 4), and the flow's hold check read -1.4 ps at
the fast corner against its margin of 5 ps. The hold ECO of run 009 added
one buffer and then could not route it: the detailed router works the whole
die in each pass, 24 min a pass on this block, and its first pass left 554
violations.

The two nets were read again on the sign-off parasitics, one corner per
session, with replace_cell trials on the driver and the loads:

- u_core_regs/_0913_: an RVT OAI22x1 drives 30 um of wire to one load. The
  driver's own strength sets the slew: the SLVT flavor of the same cell
  gives 239.5 ps at SS (LVT 273.4 ps, RVT 332.2 ps).
- u_coef/net7712: a BUFx24 drives 93 loads over 34 um; 99 to 121 fF of
  pin and wire capacitance behind 10 kOhm of branch resistance. The
  wire sets the slew at the far loads, not the driver: BUFx24 in SLVT,
  LVT or RVT and BUFx16f all give 324 to 328 ps at FF. The loads' pin
  capacitance is larger at FF than at SS, which is why this net fails at
  FF only. With every load in the RVT flavor (least input capacitance),
  the far pins read 316.5 ps at FF.

In this kit the three flavors of a cell share footprint, pins and wiring;
the LEF macros differ only in their implant layers. A flavor swap therefore
changes no wire, and the routed database needs only a new GDS. The fix is a
new phase of flow/eco.tcl (commit 21093e0), between the check and the
buffer repair:

- every net with a pin within 2 ps of its slew limit (TXNC_ECO_SLEW_MARGIN)
  gets the driver flavor that gives it the least slew, and then, if still
  over, its loads in RVT wherever the setup slack through the load stays
  above 20 ps (TXNC_ECO_SWAP_SETUP_MIN);
- every path below the hold margin gets its fast cells one flavor slower,
  from the endpoint back, where setup through the cell stays above 20 ps
  and its output slew inside the margin;
- buffer repair, with its whole-die detailed route, now starts only for a
  hold miss below TXNC_ECO_REPAIR_BELOW (0 ps) after the swaps.

The phase reads the timer's own slew report and stops on a line it cannot
parse; ``make eco-swap-bad`` feeds it a damaged report
(tests/cases/eco_slew_report_spoiled.tcl) and expects that stop. It was seen
to stop in this session on run 009's database.

2 Stage
=======

The ECO's figures are given in the following table (flow's extraction,
both corners in one session, flow constraints).

================================  ===================  ===================
Figure                            Before the swap      After the swap
================================  ===================  ===================
Slew, u_core_regs/_0913_          332.2 ps (SS)        239.5 ps
Slew, u_coef/net7712              325.7 ps (FF)        315.3 ps
Pins over 320 ps                  16                   0
Hold, fast corner                 -1.4 ps              +4.9 ps
Hold, slow corner                 +47.0 ps             +47.0 ps
Setup, worst                      +22.3 ps             +22.3 ps
Cells swapped                     -                    48
================================  ===================  ===================

The 48 cells: the OAI22x1 to SLVT, the BUFx24 to SLVT, 44 of the BUFx24's
loads to RVT, and two LVT buffers on the input path scan_in[10] to
u_smp_in/port_ref_i[2]/SI (input612, place10396) to RVT. That hold path
then held only RVT cells, so it stays at +4.9 ps against the 5 ps margin;
its next cell would be a buffer, which needs routing, and the hold is above
0 ps, so no buffer repair ran. The flow's slew figures before the swap
equal sign-off's to 0.1 ps (332.2 and 325.7 ps).

The check phase took 150 s, the swap phase 131 s, and the whole final
stage with the final report and the GDS 14 min 2 s at 8 threads.

3 Sign-off
==========

The pending list was emptied first (commit b302053), and
``signoff run signoff/txnc.toml --record -j 12`` in the clone took 31 min
41 s and ended in ``SIGNOFF PASS txnc: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`` (excerpt in
010_signoff_summary.txt). electrical passed 13 of 13 items, against 9 of 13
in run 009. The lock check is not applicable in the clone, which has no
specification lock beside it; ``signoff lock`` in the working checkout gave
``LOCK PASS``.

The figures of the run, with run 009's, are given in the following table.
The 14 recorded figures are the same as run 009's to the precision that
runs/signoff.csv keeps, so that file did not change.

=================================  ==============  ==============  =============
Figure                             Run 009         Run 010         Limit
=================================  ==============  ==============  =============
Setup slack at SS                  +22.3 ps        +22.3 ps        0
Hold slack (worst, FF)             +11.9 ps        +11.9 ps        0
Signal slew                        2 pins (SS),    pass            320 ps
                                   14 pins (FF)
clk_core insertion delay (routed)  304.7 ps        304.7 ps        350 ps
clk_core skew (routed)             34.0 ps         34.0 ps         80 ps
Hold buffers                       2.34%           2.34%           8%
SLVT share                         24.51%          24.48%          35%
Power on the workload, TT          105.1 mW        105.1 mW        -
Wire length                        724,868 um      724,868 um      -
Cell area                          18,783 um2      18,783 um2      -
Router markers                     0               0               0
=================================  ==============  ==============  =============

The clock figures and shares are those of scripts/check_routed.tcl on the
routed database of each run (slow corner, the final report's SPEF).

4 Release run
=============

With the pending list empty, ``make signoff THREADS=12`` in the clone gave
``SIGNOFF PASS txnc: 28 passed`` in 35 min 2 s, with the record check 16 of
16 and the project's five steps passing (RELEASE_1.0.rst,
RELEASE_1.0_signoff.txt). The static drop read 2.85% on VDD and 2.35% on
VSS (limit 3% per rail), both worst at the filter matrix. The hand-off views
were rebuilt from this block; their check fails on the models' early
clock-to-output only (RELEASE_1.0.rst, section 2).

5 Not checked
=============

- ``signoff run signoff/txnc.toml --release`` failed rtl (4 of 6 items),
  which the two sign-off runs passed 7 of 7; not diagnosed; that run ended
  SIGNOFF FAIL, 27 passed, rtl failed (RELEASE_1.0.rst, section 2).

- The ECO's buffer repair and its route did not run: after the swaps the
  flow's hold at FF was +4.9 ps, above the 0 ps at which buffers start and
  0.1 ps under the ECO's own 5 ps margin. Its detailed route on the full
  block has still not completed in any run.
- The drc deck ran on the windows that the command draws, not the whole
  die.
- clk_core insertion and skew at FF, and the other clocks' skew, were not
  measured by the project's checks (the slow corner only).
