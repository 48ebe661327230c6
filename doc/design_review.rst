=====================
Design Review Record
=====================

The plan was reviewed against the requirements before design work, in three
independent readings (ordinary operation, limits with errors and mode
changes, and the budgets), each working concrete cases through the plan. A
second review of the plan later added three cases. Each finding and its outcome is listed in the following
table. A run named in the last column is a testbench run (``+test=NAME``) or
a script of the Reference Model.

1 Findings
==========

The findings and their fixes are listed in the following table.

=====  ========  ==========================================  ==========================================  ===========================
Case   Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================
DR-1   high      A filter refit fitted to model output of    A block for a filter refit is captured      bench refits; model
                 the old model. With a0 = 1 and h0 = 0.5     only after the last model swap.             study_refits
                 the applied gain alternates between 2 and
                 0.5 and never converges.
DR-2   high      The kit's fakeram models OR writes into     Own models of all five masters with plain   bench, every run; gate
                 the word and drive X while ce_in is low,    overwrite; read data registered in the      simulation from random
                 so the first delay-line read makes rxc X.   cycle after the read.                       starts (sign-off gatesim)
DR-3   high      The first words of a block had no           The first MEM_DEPTH + 6 words of a model    bench refits and
                 regressor history, so each block fed about  block and 7 of a filter block only fill     refit_exact (UPDATE_COUNT);
                 ten biased updates.                         the history.                                model study_refits
DR-4   medium    The capacity run could not offer more than  The capacity run sets clk_smp to exactly    bench capacity
                 245.76 MS/s.                                a quarter of clk_core.                      (FIGURE msps)
DR-5   high      A core reset alone corrupted the FIFO       A reset of either side holds both halves    bench resets
                 pointers, and stale words left with         of a FIFO in reset; the ports drop
                 rxc_valid high.                             samples until both are out of reset.
DR-6   high      Separate reference and receive FIFOs lost   One FIFO carries both samples and both      bench streams
                 the pairing after one missing valid cycle.  valid bits, written every clk_smp cycle.
DR-7   medium    Toggle synchronizers raised false causes    The receiver ignores toggles while either   bench resets
                 after a reset of one side.                  side is in reset and reloads its last
                                                             value after release.
DR-8   high      With a silent transmitter P grew by 2.7     Updates below an energy threshold are       bench silent; model
                 per refit and wound up.                     skipped; an alpha below lambda or a         study_refits
                                                             saturated entry reloads the matrix.
DR-9   medium    The size budget left out multipliers and    Three-multiplier complex products, one      first synthesis cell count
                 came to about 61,000 placed cells.          shared engine MAC, recounted budget.        in the run records
R2-1   high      After a clk_smp reset alone, the kept       When the stream comes up again, the refit   bench resets
                 coefficients cancel with an NCO phase that  stops, both captures are discarded, the
                 lost the gap (102 lost samples at a         model matrix is reloaded and the estimate
                 quarter-rate offset invert the estimate,    is held at zero until a model refit on new
                 +6 dB of noise).                            samples is applied.
R2-2   medium    Two cause events in consecutive source      Each cause has a pending bit in its source  bench irq
                 cycles invert the toggle twice within one   domain; a toggle is sent only after the
                 clk_apb period and are both lost.           last one is acknowledged, and later events
                                                             merge into it.
R2-3   medium    An asynchronously asserted copy of          Copies of a reset into another domain are   bench resets (whole or
                 rst_apb_n can hit the setup window of a     synchronized on assertion as well as        none); sign-off crossings
                 32-bit register write in flight, leaving a  release.
                 mix of old and new bits.
=====  ========  ==========================================  ==========================================  ===========================

2 Faults found after RTL freeze
===============================

The faults below were found after the RTL freeze of commit d74b23c, by the
bench or by a sign-off check, and are listed in the following table with the
change and the run that shows it.

=====  ========  ==========================================  ==========================================  ===========================
Case   Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================
PF-1   high      A stream restart between the engine's       The coefficient unit clears its pending     bench reset_sweep (restart
                 apply request and the swap applied the      applies and blocks the swap while the       search over 64 clk_core
                 abandoned block's coefficients, with no     restart is high; a swap that landed in the  cycles); failed on the
                 swap cause and no refit count (RLS Engine,  cycle before the restart still counts       RTL of d74b23c
                 section 4.4). Related to R2-1.              (commit f3972e7).                           (runs/008_bench_restart.txt);
                                                                                                         the same search around a
                                                                                                         filter swap (commit 4bbcfde)
PF-2   medium    The rtl check paired the wrong registers:   Register arrays are mapped to flops as      signoff rtl on the
                 synthesis widened the words of register     soon as they are read (commit a5629cb), so  synthesized netlist
                 arrays, so flops were named by wide word.   each flop keeps its RTL word's name.        (runs/008_rtl_names.txt)
                 Not a fault of the logic (equiv and
                 gatesim passed).
PF-3   medium    The clock tree of run 008 missed its        Far taps are fed through a buffer beside    signoff clocks and
                 insertion delay, skew, clock-pin slew and   the tap, gate copies are parted at macros   scripts/check_routed.tcl
                 port-register window: long wires on tree    and held to 200 loads within 50 um, and     on the routed database
                 nets (two macro trims 115 and 130 um from   spread leaves are split to single loads     of run 009
                 a root leaf that also fed the engine gate,  (commit b754c82).                           (runs/009_closure.rst)
                 a gated tree centred on a basis bank, and
                 two leaves over 150 um).
PF-4   medium    Two signal nets of run 009 exceeded the     The routed ECO swaps cell flavors (same     signoff electrical on
                 320 ps slew limit once extracted (332.2 ps  footprint, no wire change): the OAI22x1 to  the routed database
                 at SS on an RVT OAI22x1 over 30 um, 325.7   SLVT, the BUFx24's loads to RVT where       of run 010
                 ps at FF on a BUFx24 with 93 loads), while  setup allows (commit 21093e0).              (runs/010_eco.rst)
                 the flow's estimate passed them.
PF-5   low       The rtl check left 4 points on random runs  Lane 0 of the model takes the term shifted  signoff rtl on the
                 (bits 0 and 1 of lane 0's model sums), so   down by two and scales its sum up by two;   synthesized netlist
                 its proof was not full. Lane 0 multiplies   the sum is kept modulo 2^44 as before, so   (runs/013_rtl_points.txt)
                 only the first-order term, the sample       the output is unchanged bit for bit         and the release run
                 scaled by four, so bits 0 and 1 of its      (commit 8c0cc84).                           (runs/RELEASE_1.0.1.rst)
                 operands were zero by the data alone. Not
                 a fault of the function (bench, equiv and
                 gatesim passed).
=====  ========  ==========================================  ==========================================  ===========================

3 Smaller corrections
=====================

The following corrections were made to the plan without a test of their own.
The +40 ps write-clock offset was dropped, because write data is launched from
registers beside the macro pins. The fronthaul bus crosses the macros on M6,
the only horizontal signal layer there. Feed points are 50 um apart for each
rail.
