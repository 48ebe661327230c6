==========================================
Run 005: Clock Tree of the Re-pipelined RTL
==========================================

The placed database of run 003 (RTL of commit d74b23c) was taken through the
clock tree and its repair with ``make cts THREADS=4``, with the flow files of
commit 5e0b0a0: SLVT BUFx12 tree buffers, 30-sink leaves, a clock gate of
its own for each scheduled macro pin, and setup and hold repair after the
tree. The step took 59 minutes, 55 of them in flow/cts_post.tcl. A first
attempt stopped in that script on a name clash of its trim buffers, and a
second one in legalization (DPL-0036), because the gates and trim buffers
were placed on the macros' pin edges; both are fixed in that commit.

1 Result
========

The figures are given in the following table, against the same step of run
004 (trial RTL, LVT tree buffers), both from scripts/check_routed.tcl on the
clock-tree database with placement estimates, and from the repair's own
lines.

=================================  ===================  ===================
Figure                             Run 004, 4_cts       Run 005, 4_cts
=================================  ===================  ===================
Mean register arrival of clk_core  452.9 ps             388.1 ps
Skew among registers               103.1 ps             86.1 ps
Setup WNS after repair             (hold repair only)   -127.3 ps, 130 endpoints
Hold buffers                       3,427 (1.26%)        11,532 (4.39%)
Hold WNS after repair              -                    -33.4 ps at a macro data pin
SLVT share                         21.2%                23.4%
=================================  ===================  ===================

The tool's own lines:

::

   final | 2 | 274 | 27 | 0 | 30 | +0.0% | -127.314 | -10226.0 | -9997.7 | 130 | u_rls/u_mac/opnd_a\[11\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 11532 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing then ran without its incremental repair
(SKIP_INCREMENTAL_REPAIR=1) to see the congestion of this RTL: 0 overflow,
26.0% of the resources used, M2 53.5%. Timed with the global-route estimate
at the slow corner, setup was -716.7 ps (TNS -34.8 ns) at the enable and
address pins of output bank 0 of the capture, whose clock comes about
400 ps after the mean, and hold -44.3 ps.

2 Diagnosis
===========

The tree itself improved by 65 ps of mean arrival and 17 ps of skew, but
the macro clock pins came out 300 to 650 ps after the mean, and the clock
insertion delay read 1,103 ps at the write clock of the model matrix. A
trace of that pin's net shows the cause: the tap search of
flow/cts_post.tcl treats the trim buffers that it added for an earlier pin
as taps of the tree, so the model matrix write clock was hung behind the
eight trims of the filter matrix write clock and five of its own, thirteen
BUFx2 in series. The trims are also plain nets to the resizer, which then
treats them as data. The late macro clocks explain most of the hold
buffers and the setup misses after the tree.

The tap prediction is poor as well. Its wire term of 0.5 ps/um is several
times what the placement estimate gives, so the four taps that it tries
often lie far from the target, and the trims then run to their limit of
eight.

3 Next
======

flow/cts_post.tcl must leave its own trim buffers out of the taps, mark
the nets that it creates as clock nets, try taps by measured arrival
rather than by the wire estimate, and use a delay cell rather than chains
of BUFx2. The first two changes are made in commit e5be7ff and have not
yet been run. Global routing and detailed routing of this RTL follow once
the macro clocks land on plan.

4 Not checked
=============

No detailed routing, extraction or sign-off run was made on this RTL. The
figures rest on placement and global-route estimates.
