=====================================
Run 003: Re-pipelined Engine, Placed
=====================================

The RTL of commit d74b23c (re-pipelined RLS engine, gates of their own for the
scheduled macro clocks) and the flow files of commit 7eb3779, which holds
the scan swap of section 4, were taken through synthesis and placement with
``make place THREADS=6``. clk_core was at its specified 941.17 ps.

1 Cause
=======

Run 002 missed by 635 ps, all of it in the engine and the NCO. Its worst
paths had three causes: ripple carries of the pre-adders, the product
combine and the scaling in one cycle each, control nets of one register that
synthesis drove through chains of up to 19 buffers into 144 accumulator
multiplexers, and saturation checks that synthesis built as one long shared
chain.

2 Fix
=====

The engine was changed as follows (Engine Specification, sections 5 to 7):

- conjugation and the subtraction of the error and matrix steps are folded
  into the multiplier inputs, so the products are only added,
- each product leaves its carry-save tree as a sum and a carry row, which the
  combine keeps, and the 72-bit accumulator still closes in one cycle,
- the 1 + 2^-s scaling is one 33-bit add, from the accumulator directly,
- controls with a wide fanout are decoded a cycle early and registered once
  per slice, in instances of their own so that synthesis keeps them apart,
- operands are registered after the vector multiplexers, and the matrix
  write-back moves from seven to eight cycles after its read,
- the reciprocal compares D, 2D and 3D at once.

The refit results stay bit for bit those of the model, and the refit
durations are unchanged.

3 Result
========

The figures before and after are given in the following table, from the
flow's metrics after detailed placement at the slow corner with ideal clocks.

===============================  ===================  ===================
Figure                           Run 002 (2ffa2e8)    Run 003 (d74b23c)
===============================  ===================  ===================
Synthesized worst slack          -558.9 ps            +174.3 ps
Synthesized cells                133,575              130,573
Placed instances                 148,258              132,654
Standard-cell area               19,132 um2           18,089 um2
Utilization                      57.0%                54.6%
Setup WNS                        -635 ps              +63.3 ps
Setup TNS                        -426.2 ns            0
Hold WNS (before repair)         -8.2 ps              -7.1 ps
Scan flops                       15,446               16,595
===============================  ===================  ===================

The tool's own lines:

::

   "detailedplace__timing__setup__ws": 63.2822,
   "detailedplace__timing__setup__tns": 0,
   "detailedplace__design__instance__count": 132654,
   "detailedplace__design__instance__utilization": 0.545912,

The worst clk_core path now runs inside the multiply-accumulate unit, from a
negation copy through the 32-bit operand sum to an operand copy register
(+63.3 ps). At synthesis the worst slack by unit was: multiply-accumulate
+258.2, control +297.9, vectors +174.3, reciprocal +362.0, refit +549.4,
capture +552.8 and NCO +262.5 ps.

The engine has 1,176 more flops than before, so the scan chains are longer
(1,907 or 1,908 flops in each clk_core chain).

4 Scan swap
===========

The scan shift simulation found that the second stages of the two-flop
synchronizers were stitched into the chains, because synthesis renames a
second stage after the output it drives (q, rst_out). flow/scan_swap.tcl now
finds every flop whose D is reached from a first stage through at most two
gates. It keeps 72 synchronizer flops out of the chains, against 44 before.

5 Not checked
=============

The timing is that of placement estimates with ideal clocks. The macros'
timing rests on their typical-only Liberty with a 10% derate.
