=====================
Design Review Record
=====================

The plan was reviewed against the requirements before design work, in three
independent readings (ordinary operation, limits with errors and mode
changes, and the budgets), each working concrete cases through the plan. A
second review of the plan later added three cases. The changes of release
1.1 (section 4) and release 1.2 (section 5) were reviewed in the same way.
Each finding and its outcome is listed in the following table. A run named
in the last column is a testbench run (``+test=NAME``) or a script of the
Reference Model.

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
PF-6   medium    The four-state check on the routed          The core reset clears sum_i and sum_q of    make signoff, steps
                 netlists of runs 014 and 017 (releases      every lane of txnc_model, synchronously in  x_synth and x_netlist;
                 1.0.1 and 1.1) found rxc_i and rxc_q        the D path, since the kit has no scan flop  signoff equiv and rtl;
                 unknown in 266 and 386 of 1,140 checks, so  with a reset (release 1.2). The probe of    probe table (Verification
                 make signoff ended with step x_netlist      the netlist run found no other register,    Plan, section 5)
                 failed. Bit 40 of the q sums of model       and the filter's sums need no clear. The
                 lanes 1 and 2 kept its unknown start        clear changes no output, and the check is
                 value, because in the Icarus gate           unchanged.
                 simulation the next-state gates do not
                 mask the register's own value on reload.
                 Not a fault of the function (equiv, rtl
                 and gatesim passed).
=====  ========  ==========================================  ==========================================  ===========================

3 Smaller corrections
=====================

The following corrections were made to the plan without a test of their own.
The +40 ps write-clock offset was dropped, because write data is launched from
registers beside the macro pins. The fronthaul bus crosses the macros on M6,
the only horizontal signal layer there. Feed points are 50 um apart for each
rail.

4 Cause RXC_CLIP, release 1.1
=============================

Release 1.1 added interrupt cause 8, RXC_CLIP, by a functional ECO on the
routed block of release 1.0.1. The ECO only adds cells, so the clip event
has a transfer of its own (u_clip_events, one bit wide) beside the six other
core causes, and every new flop but the synchronizer stages is an SDFH scan
flop clocked from a leaf of its sibling bits. The change was reviewed on its
patched RTL before the netlist ECO was made. The crossing, the reset of each
domain, power-on, writes of IRQ_STATUS that meet a clip, the transfer bound,
runs of clips, CANCEL_EN and the estimate hold, scan and the new timing
paths were worked through the RTL cycle by cycle. CL-4 and CL-5 were also
run in an RTL simulation of the patched event transfer and APB slave. The
findings are listed in the following table.

=====  ========  ==========================================  ==========================================  ===========================
Case   Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================
CL-1   medium    signoff crossings on the ECO netlist. The   The ECO's sign-off configuration lists      signoff crossings on the
                 request toggle, the acknowledge and the     u_clip_events.request and                   ECO database
                 held bit of u_clip_events cross between     u_clip_events.acknowledge as synchronizer
                 clk_core and clk_apb, but the crossing      crossings and u_clip_events.held to
                 list names only u_core_events and           u_clip_events.cause_set as qualified. The
                 u_smp_events, so the three crossings have   new cells keep their RTL names, so that
                 no scheme.                                  the list and the flow's sync_stage rules
                                                             find them. The crossing table of Clocking
                                                             and Resets, section 3, gets a row for the
                                                             clip event.
CL-2   high      The clip pulse starts in the canceller in   Each new flop stays within 30 um of the     signoff electrical and
                 the south datapath, and the APB logic sits  leaf that clocks it (Clocking and Resets,   timing on the ECO database,
                 under the north pins, up to about 200 um    section 1.2), and buffered data nets carry  router markers of the ECO
                 away. An SDFHx1 driving 200 um of signal    the distance. The source side of            route
                 wire (35 fF) has a rise transition of       u_clip_events goes beside its sibling bits
                 about 500 ps at SS in the kit Liberty,      in u_core_events, so only the clip net
                 against the 320 ps limit. An x1 output      crosses the die, with a BUFx4 about every
                 fails beyond about 120 um (compare PF-4).   60 um. That path takes about 350 ps
                                                             against 941 ps less 28 ps of uncertainty
                                                             and 44 ps of skew. The ECO's incremental
                                                             route must end clean, which it has not yet
                                                             done on this block
                                                             (runs/012_eco_route_trial.rst).
CL-3   medium    CTRL.CANCEL_EN is written 1 while the       Sections 3.6 and 9.3 tie the clip to the    bench irq, CANCEL_EN
                 stream runs, and an entry taken at the      CANCEL_EN value that the entry's            written 1 over saturating
                 input ports 3 entries before the write's    subtraction uses, with the window of        entries
                 setup phase has d - z outside 16 bits.      section 9.2. An entry taken after the
                 txnc_cancel reads CANCEL_EN when the entry  completion of a write of 0, or more than
                 reaches the canceller, after the write has  24 entries before the setup phase of a
                 taken effect, so the entry is subtracted,   write of 1, never clips, and in between
                 clips and sets RXC_CLIP. Interface          the order is free. The estimate hold is
                 Specification, sections 3.6 and 9.3, say    decided for each entry and needs no
                 that an entry taken while CANCEL_EN is 0    change.
                 never clips.
CL-4   low       A clip is raised while rst_apb_n is         Section 9.3 says that the bit is set on     bench resets, IRQ_STATUS
                 asserted, and IRQ_STATUS is read with       clk_apb edge 4 after the release, so a      read on edges 1 to 5 after
                 setup on clk_apb edge 1, 2 or 3 after the   read with setup on edge 4 or later returns  rst_apb_n
                 release. Bit 8 reads 0 in an RTL            1 and an earlier read returns 0.
                 simulation of the patched transfer and APB
                 slave, because the transfer is taken on
                 edge 3, after the domain reset falls on
                 edge 2, and the bit is set on edge 4.
                 Section 9.3 says that the bit reads 1 once
                 the domain is out of reset.
CL-5   low       A clip whose toggle is sent 12 ns before    Sections 5.2 and 9.3 say that a cause       bench resets, clip in each
                 rst_core_n is asserted is taken by the APB  pending when its domain is reset is lost,   clk_core cycle of the 100
                 side before it sees the core reset, and     and one whose transfer is in flight is      ns before rst_core_n
                 bit 8 is set (RTL simulation). Section 5.2  delivered or lost, and which one is free.
                 says that a cause in flight when its own    This holds for every core and sample
                 domain is reset is lost, and section 9.3    cause.
                 gives no outcome. A toggle that meets the
                 reset in one clk_apb cycle is lost.
CL-6   low       After rst_core_n every coefficient is       Section 9.3 says that the first clip after  bench resets, first clip
                 zero, so z is zero and d - z never leaves   rst_core_n needs CANCEL_EN and nonzero      after rst_core_n
                 16 bits. A test that writes only            coefficients, written or from a refit, and
                 CTRL.CANCEL_EN after the reset, as the row  sets the bit. For three clk_apb cycles
                 of section 9.3 reads, sees no clip. The     after the core reset the APB side ignores
                 row also gives the wrong reason, since the  toggles, but no clip can come then,
                 transfer is cleared while the APB side      because it needs at least two
                 still sees the core reset, not at the       core-register writes and 11 slots of the
                 release.                                    datapath.
CL-7   low       Recomputed from the RTL, the worst case     Section 9.3 says that a clip sets bit 8 at  bench irq, clip in each
                 from the clip register to IRQ_STATUS bit 8  most 100 ns after the canceller writes the  clk_core cycle of the 110
                 behind one transfer in flight is 9 T_apb +  clipped entry, and irq follows on the next  ns before a write of 1 to
                 5 T_core and three crossings of at most     clk_apb edge. A clip more than 100 ns       bit 8
                 941 ps, 97.5 ns (section 4.1). irq follows  before a write of 1 to bit 8 is cleared by
                 one clk_apb edge later, at 107.5 ns.        the write.
                 Section 9.3 does not say where its 100 ns
                 ends, and gives no outcome for a clip more
                 than 100 ns before a write of 1.
CL-8   low       A MODEL_SWAP transfer is in flight, and     Sections 6.2 and 9.3 say that RXC_CLIP has  bench irq, clip beside each
                 OUT_OVERFLOW and a clip come in one         a transfer of its own, so its order         core cause
                 clk_core cycle. The clip goes at once on    against the other core causes is free
                 its own toggle, while OUT_OVERFLOW waits    within the bound of each.
                 for the acknowledge, so IRQ_STATUS can
                 show bit 8 up to about 45 ns before bit 6.
                 Section 6.2 and Clocking and Resets,
                 section 3.3, describe one toggle for all
                 core causes.
CL-9   low       rst_smp_n is asserted during a run of       Section 9.3 says that entries in the        bench resets, rst_smp_n
                 clipped entries. Up to 12 entries already   datapath at a clk_smp reset can still       during a run of clips
                 in the datapath still pass the canceller    raise RXC_CLIP. After the stream restart
                 and raise RXC_CLIP, while the output FIFO   no entry clips until the estimate hold
                 is held in reset and their outputs never    ends, at a model swap or, with REFIT_EN
                 reach rxc. Section 9.3 has no row for a     clear, after 256 entries.
                 clk_smp reset.
CL-10  low       The four new clk_core scan flops are        Each new scan flop joins the shortest       scripts/scan_shift.sh and
                 joined one to a chain. One that joins a     chain of its clock, after that chain's      the chain rule of
                 chain of 1908 while a chain of 1907 gets    flop nearest to it and never at the end.    scripts/check_routed.tcl on
                 none gives 1909 against 1907, and the       SDFH inverts, so each joined chain's        the ECO database
                 chain rule of the floorplan check (at most  polarity at scan_out flips with its
                 one flop of difference within a clock)      length, and the chain table of the
                 fails on the routed database. A flop added  Integration Notes is taken again from the
                 at the end of a chain also moves the path   trace of the ECO netlist.
                 to its scan_out port onto a new flop
                 anywhere on the die. The clk_apb chain
                 takes all seven new clk_apb flops (158 to
                 165).
=====  ========  ==========================================  ==========================================  ===========================

4.1 Transfer bound
------------------

The longest time from the clip register to IRQ_STATUS bit 8 is derived in
the following table, for a clip that finds the transfer of an earlier clip
sent in the same clk_core cycle. Each synchronizer counts 3 T and each
crossing its bound of 941 ps (Clocking and Resets, sections 2 and 5).

=====================================================  ==========
Step                                                   Time (ns)
=====================================================  ==========
Clip register to pending bit, 1 T_core                 0.94
Earlier transfer taken, crossing, 3 T_apb and 1 T_apb  40.94
Acknowledge back to the source, crossing and 3 T_core  3.76
Clip sent, 1 T_core                                    0.94
Toggle to the APB side, crossing and 3 T_apb           30.94
Held bit into cause_set, 1 T_apb                       10.00
cause_set into IRQ_STATUS, 1 T_apb                     10.00
IRQ_STATUS bit 8 set                                   97.53
irq register, 1 T_apb                                  107.53
=====================================================  ==========

Without a transfer in flight the bound is 52.8 ns. The stop of the source
adds nothing, because it is high only during a core reset, whose clear drops
a pending clip, and after a core reset no entry can clip before CANCEL_EN and
a coefficient have been written (CL-6). The RTL simulation, which has no
metastability and no wire delay, gave 33.1 ns for a lone clip and 62.0 ns
behind a transfer in flight.

4.2 Cases that hold
-------------------

The other outcomes of the Interface Specification, section 9.3, hold in the
RTL. A run of clips, one every slot, merges into the pending bit and sets
the cause again within the bound after each clear. A clip in the clk_apb
cycle of a write of 1 to bit 8, or later, cannot reach IRQ_STATUS before the
write, because the shortest transfer takes 2 T_core + 3 T_apb, about 32 ns.
No clip can occur while the core is in reset, because rst_core holds the
clip register clear. At power-on CANCEL_EN is clear, and the acknowledge of
the APB side is loaded while it sees the core reset. An entry under the
estimate hold is never subtracted, because the hold is decided for each
entry in the model stage and travels with it to the canceller. In the shift
mode every new flop but the synchronizer stages takes its scan input. The
new paths in clk_core and into clk_apb are estimated to meet their 941 ps
bounds once the long net is buffered (CL-2).

5 Release 1.2
=============

Release 1.2 is a new base built from synthesis. Cause RXC_CLIP moves into
the RTL as release 1.1 signed it off, and the core reset clears the lane
sums of the model (PF-6). The level stays ``txnc``, with the
same locked limits, modes, clocks, port names and outline. Both are RTL
changes after the freeze. Their reason is the four-state step that failed in
runs 014 and 017, which can pass only on a new netlist. Since the base is
built again for it, the cause goes into the design instead of staying an
ECO.

The findings of section 4 on the function of the cause (CL-3 to CL-9) hold
for release 1.2 as they stand, because its RTL of the cause is that of
release 1.1. Those on the ECO itself are met by the full build. The
crossings of CL-1 stand in signoff/txnc.toml (RB-3), and the placement,
repair, clock tree and scan stitching of the flow take the place of the
ECO's own rules of CL-2 and CL-10.

The plan of release 1.2 was reviewed against the requirements and the
project as it stood, at limits, errors, mode changes and budgets. The
findings are listed in the following table. A step named in the last
column is a step of ``make signoff`` on the release 1.2 build, and a check
named with step signoff is a check of the sign-off command in that step.

=====  ========  ==========================================  ==========================================  ===========================
Case   Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================
RB-1   high      The first plan placed two scan flops with   No spare cells in this release.             make signoff, steps
                 no clock and no chain in each spare group.                                              scan_shift and routed;
                 The scan stitcher stops on a scan flop                                                  signoff constrained
                 that no chain clock reaches (FLW 903), the
                 floorplan and scan-shift scripts fail on a
                 flop in no chain, and a flop clocked from
                 a tie cell is an unclocked register for
                 the constrained check. Spare cells also
                 serve no function.
RB-2   high      With cause 8 in rtl/, patch finds every     The same change takes the ECO out of make   CI (bash .ci/run) on the
                 hunk of eco/rxc_clip.patch applied, skips   signoff, scripts/signoff.sh and CI. Its     landing; make signoff,
                 them without a terminal and exits 1, so CI  stages stay make targets with no ECO        every step
                 and make signoff fail from that landing     configured, and release 1.1 is built from
                 on. The [frozen] start of the ECO also      its own commit, 9760120
                 describes release 1.0.1.                    (runs/RELEASE_1.1.rst).
RB-3   medium    Moving rtl/ and tb/ alone drops part of     The whole patch is applied, and the         make signoff, step signoff
                 the signed-off change. The patch also       synchronizer and qualified crossings of     (crossings, bench with
                 changes design.json (test=clip) and         u_clip_events go into signoff/txnc.toml in  test=clip); CI (bench)
                 model/, and signoff/txnc.toml lacks the     the same change.
                 crossings of u_clip_events, so the
                 crossings check of txnc fails and the
                 sign-off bench never runs test=clip.
RB-4   medium    The surviving mutant,                       A proof, or a directed case that places     the proof or the directed
                 u_clip_events.source_reset_apb stuck at 0,  the request toggle in that one clk_apb      case; make signoff, step
                 removes one clk_apb cycle of tracking in    cycle, shows whether the mutant is          signoff (mutants)
                 which a clip is lost either way, and the    observable at the ports. If it is, the
                 source clears its held word together with   bench gets the case, and if not, it stays
                 the request (Verification Plan, section     a listed survivor with that reason. It is
                 3.1). A test that kills it cannot be        no reason for an RTL change.
                 promised.
RB-5   medium    signoff/txnc.toml holds the M9 feed points  The grid and the scheduled clock offsets    make signoff, step signoff
                 as coordinates on the present straps,       stay as they are in this release. A later   (grid, ir)
                 written by scripts/feed_points.tcl, which   power job changes them, writes the points
                 no target runs. A moved M9 strap takes the  again with the grid and holds them 50 um
                 points off metal, and the ir check fails.   apart.
                 The script also steps by whole straps, so
                 at a 5.4 um pitch its points lie 48.6 um
                 apart.
=====  ========  ==========================================  ==========================================  ===========================

The answers stand as follows after run 019, the build of release 1.2 at
commit ad90c80. RB-1 and RB-3 are answered by its sign-off run: the scan
shift simulation passed on all 12 chains of the routed netlist, and the
crossings check passed with the crossings of u_clip_events (13 of 13). RB-2
is answered by CI on ad90c80 (6 of 6 steps) and by run 019, whose ``make
signoff`` ran without an ECO. RB-4 is answered by the directed cases of the
Verification Plan, section 3.1. The drawn mutant changes the track gate of
u_core_events for one clk_apb cycle and reaches the ports only with
clk_core stopped across that edge, an outcome that the Interface
Specification leaves free, so it stays a listed survivor. RB-5 is answered
differently from its proposed fix, because the locked limits now give the
block 2% of static drop per rail, so the grid changed in this release
(Floorplan, Power Grid and Clock Tree, section 4). The feed points were
written again by scripts/feed_points.tcl on the new grid, where they fall
on the same coordinates, 50 um apart for each rail, and make check (in CI)
now fails when the configuration differs from the points on the built grid.

Two smaller corrections were made without a test of their own. The record
rows of ``txnc`` in runs/signoff.csv are written again from the release 1.2
run, since its cell count and power move, and scripts/signoff.sh, which
passes --record only for a level without rows, is changed for that. The
release bars of releases 1.0.1 and 1.1 passed on later commits than those
that built them (the testbench of commit bbd9360 for release 1.0.1, the
record rows of commit 52923e8 for release 1.1), and those of release 1.2
at commit 85c49c5 (the record rows of 1387b5e and the sign-off
configuration's patience of 8), so the README names both commits for each
release.
