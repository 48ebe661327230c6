=============================
Chilaw-TXNC Integration Notes
=============================

Chilaw-TXNC is placed eight times in a row at the radio-unit top, one copy per
antenna branch. These notes give what the top owner needs beyond the
Interface Specification.

1 Views
=======

The hand-off views are built by ``make handoff`` into ``build/handoff``. They
are listed in the following table.

=============  ======================================  ==========================================
View           File                                    Note
=============  ======================================  ==========================================
Layout         txnc.gds                                streamed with the platform's layer map
Abstract       txnc.lef                                pins on M4 to M6, obstructions up to M7
Timing         txnc_slow.lib, txnc_fast.lib            one corner per session
Netlist        txnc.v                                  final netlist with scan
Parasitics     txnc_slow.spef, txnc_fast.spef          extracted by the sign-off run
Constraints    func.sdc, shift.sdc, txnc.sdc           the block's own modes
Skew schedule  skew_schedule.csv                       planned and routed offsets
=============  ======================================  ==========================================

The block is signed off as one level, flat, with no hardened partition
inside it, so its flat timing is the timing of the level. The timing views
are models of that level. Note that write_timing_model counts the driving
cell of the SDC into the arcs of each port, so the top should time a copy
flat where a few picoseconds of hold matter.

2 Placement at the top
======================

The block is a rectangle with an aspect ratio of 1.4:1 and its long side
east-west. The fronthaul bus enters on the northern part of the west edge and
leaves at the same height on the east edge, so copies abut or sit in a row
with the bus running straight from one to the next. A copy may be mirrored
about the Y axis only if the fronthaul direction is reversed with it. The
copies must not be turned by 90 degrees, because the macro pins inside lie on
M4 and the bus crosses the macros on M6.

M8 and M9 carry the block's power mesh, with a strap of each rail every
6.25 um on M9. The top must feed each rail from M9 at points no more than
50 um apart, the assumed bump pitch. The block's own
static drop is held within the specification's 3% per rail at those feed
points, and the top's share of the drop adds to it.

3 Clocks and resets
===================

The four clocks are asynchronous to each other and enter on the edges given
in the Interface Specification, section 1. The block's clk_core tree has an
insertion delay of at most 350 ps at the slow corner, scheduled offsets
included, which the top's clock budget must allow for. Each reset is an
asynchronous, active-low input with the minimum length of the Interface
Specification, section 5.1. No reset needs to be synchronized by the top.

4 Test
======

The 12 scan chains are stitched inside the block, each within one clock
domain. In shift mode every clock runs at 100 MHz and scan_en is held high.
The top connects scan_in and scan_out of each copy to its own chain ports or
to a compressor.
