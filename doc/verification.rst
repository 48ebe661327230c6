==================
Verification Plan
==================

The block is verified at its top level by a self-checking testbench,
``txnc_tb``, written from the Interface Specification, the RLS Engine section
and the Clocking and Resets section, without reference to the RTL. Verilator
builds it with ``--binary --timing`` and runs it once for each run listed in
section 3. A short four-state simulation in Icarus checks the outputs for
unknown values after reset (section 5). The gate-level, coverage and mutant
checks of the sign-off command repeat the same runs.

1 Testbench
===========

The testbench drives every port of ``txnc`` as one instance, ``dut``, and
observes only its ports. It reads the refit case files from tests/cases and
writes no file. Its modules are listed in the following table.

=======================  ===========================================================
Module                   Function
=======================  ===========================================================
txnc_tb                  clocks, resets, register access, the runs and the verdict
txnc_tb_pkg              register map, cause bits and the datapath reference model
txnc_tb_clock            clock source with a femtosecond period and a stop input
txnc_tb_apb              APB3 master with wait states and abort on rst_apb_n
txnc_tb_stream           stream driver, receive leak model and output scoreboard
txnc_tb_fronthaul        random fronthaul words and the two-cycle latency check
=======================  ===========================================================

1.1 Clocks and port timing
--------------------------

Each clock edge is placed at the nearest picosecond of an exact femtosecond
schedule, so that the mean period is exact over a long window. clk_core takes
its period from ``+period_ns``, which the sign-off command adds to every run,
and the other clocks run at their specified periods (4069.01 ps, 2560 ps and
10000 ps). Inputs are driven and outputs sampled on the falling edge of their
clock. A netlist with a clock tree and no delays therefore sees no race
between the testbench and its port registers.

1.2 Reference model
-------------------

The class ``datapath_model`` computes, entry by entry, the arithmetic of the
Interface Specification, section 3: the delay line with its zero rule, the
NCO table built from the stated rounding, the basis terms, the model, the
filter, the canceller with its clip flag and the estimate hold. All products
are formed exactly in 64-bit integers before any shift. A second instance of
the same class, with its own coefficients, forms the transmitter leak that
the refit runs place on the receive stream.

1.3 Alignment of the scoreboard
-------------------------------

The entry that the design numbers 0 cannot be seen at the ports, so the
scoreboard aligns once on a known pattern. Until alignment every receive
sample carries the number of its clk_smp cycle in rx_i and a random word in
rx_q, rx_valid is high, and the reference is zero. The first valid output
after a reset then equals its receive sample. Its pair identifies the input
cycle of entry 0 and the latency, and the search accepts only input cycles
after the reset was released, so a stale word or an entry taken during reset
fails the alignment. From then on every output, valid or not, is compared
with the model for the entry at that fixed latency. A change of the latency,
a lost or repeated entry and a pairing error all show as a mismatch.

Register changes that act at an entry which the ports do not show (DELAY, the
coefficients and CTRL) are made while the reference has been zero for longer
than the old and the new delay plus the model and filter depths. Every entry
in that window has x = 0 under either setting, so the model switches at the
end of the window without loss of exactness.

1.4 Verdict
-----------

Every failed check prints ``BENCH FAIL`` with its reason and calls
``$error``. A run prints ``BENCH PASS`` as its last line only when no check
failed and at least 100 checks were made. A watchdog ends a run that has not
finished after 1 ms of simulated time.
Random values come from ``$urandom``, seeded by ``+seed``.

2 Decisions on open points
==========================

Where the specification leaves an outcome open, the testbench takes the
reading that a user of the block would expect. These readings are listed in
the following table.

==================================  ==========================================================
Case                                Expected outcome
==================================  ==========================================================
All four resets released together   no cause and no estimate hold (STATUS bit 2 clear)
at power-on
clk_smp leaving reset after the     no cause and no hold, because no stream was up since
core (staggered start)              the core reset (Interface Specification, section 5.2)
Read of a core register in flight   the value before or after the reset, or pslverr with
across rst_core_n                   zero; never zero without pslverr
Unused register bits                read as zero
OUT_LEVEL 0, 1, 4 and 7             each gives a clean stream without FIFO causes
Cause pending or in flight when     never reaches IRQ_STATUS, also when the clock of that
its own domain is reset             domain pauses in its first cycle out of reset
==================================  ==========================================================

3 Runs
======

The runs, their checks and the requirement or review finding that each
covers are listed in the following table. A review finding is named by its
case in the Design Review Record.

==========================  =============================================================  ====================
Run (plusargs)              Checks                                                         Covers
==========================  =============================================================  ====================
+test=workload              all clocks at their periods, cancellation on, alternating      power activity,
                            refits and random fronthaul words. Four refits in turn, each   DR-1, DR-3
                            with its swap cause, UPDATE_COUNT of 256 - (MEM_DEPTH + 6)
                            and 249, REFIT_COUNT, no reload and no FIFO cause. The
                            residual falls 20 dB below the leak and never rises by more
                            than half between refits. rxc_valid follows rx_valid at a
                            constant latency throughout
+test=capacity              clk_smp at four clk_core periods, every output compared with   Throughput, DR-4
                            the model, 3000 cleaned samples over 3000 clk_smp cycles with
                            IN_OVERFLOW, OUT_UNDERFLOW and OUT_OVERFLOW clear. Prints
                            ``FIGURE msps``
+test=datapath +seed=1      every output compared bit for bit: DELAY 255 over stale        Arithmetic, DR-2
+test=datapath +seed=2      delay-line words after a core reset, a random NCO_FREQ from
                            entry 0, full-scale coefficients with DELAY 0, random delays
+test=streams               gaps on txref_valid alone, on rx_valid alone and on both,      DR-6
                            staggered starts in both orders, OUT_LEVEL 0, 1 and 7, with
                            every output compared
+test=resets                power-on from a random state at the minimum lengths with an    Resets, DR-5, DR-7,
+verilator+rand+reset+2     ID read in the first clk_apb cycle. Each reset alone in        R2-1, Requests that
                            mid-traffic at its minimum length, then core and clk_smp       meet
                            together and all four together. rxc held low, pslverr and
                            RESET_STATE during a core reset, causes kept through a core
                            reset, no cause raised by any reset, IRQ_ENABLE and
                            IRQ_STATUS cleared by rst_apb_n, STREAM_RESTART, the hold of
                            256 entries and kept coefficients after a clk_smp reset, the
                            first access or entry after each release. A write of DELAY
                            set up on clk_apb edge 1, 2 and 3 after rst_core_n, four
                            times each from a random release, gives pslverr on edge 1 and
                            is performed on edge 3. The first entry after rst_smp_n is
                            sampled on clk_smp edge 4 or 5. IN_OVERFLOW and OUT_UNDERFLOW
                            pending at rst_smp_n, and FILTER_SWAP pending and in flight
                            (clk_apb stopped) at rst_core_n, are lost, with a pause of
                            200 ns of that domain's clock from its first cycle out of
                            reset
+test=reset_sweep           rst_apb_n at every clk_core cycle of a write to NCO_FREQ (the  DR-5, R2-3, Requests
+verilator+rand+reset+2     word is old or new, whole), rst_core_n at every cycle of a     that meet
                            core register write and read, rst_core_n and rst_smp_n at
                            twelve clk_core offsets from a clk_smp edge. The stream is
                            checked from each release. A stream restart searched over 64
                            clk_core cycles around the swap of a model refit without
                            updates, with clk_smp at four clk_core periods and restarted
                            in a chosen phase. After every restart the estimate stays
                            held and REFIT_COUNT equals the swap causes, also for the
                            restarts two to four cycles ahead of the first that finds the
                            swap. The same search over 32 cycles around the swap of a
                            filter refit in which only the 11 words that reach a burst
                            of four reference entries update. FILTER_SWAP comes with the
                            filter count and the refit's filter words, and without it the
                            filter in use is unchanged. The model stays as it was and the
                            estimate held, for every restart from four cycles ahead of
                            the first that finds the swap to one cycle after it
+test=irq                   a drop exactly when an overflow cause is set and an output     R2-2, Requests that
                            gap exactly when OUT_UNDERFLOW is set, over OUT_LEVEL 1 to 7   meet
                            and clk_core stops of 2 to 15 clk_smp cycles, so that
                            underflow and overflow meet in consecutive cycles.
                            IN_OVERFLOW set again after a clear while events continue.
                            A clear swept over 15 clk_apb cycles around one
                            OUT_UNDERFLOW never loses it. IRQ_ENABLE masking and the
                            irq level
+test=silent                four refits with a silent transmitter at LAMBDA_SHIFT 4:       DR-8, Registers,
                            swaps without reload, UPDATE_COUNT 0 and unchanged             Requests that meet
                            coefficients. REFIT_EN cleared and set again and REFIT_MODE
                            changed while the first refit is busy, which keeps its kind,
                            and the refits go on alternating. REFIT_EN cleared in the
                            third refit and set again once idle, which starts a model
                            refit. Then live traffic: a model refit with a full update
                            count lowers the residual by a factor of 30
+test=filter_mode           REFIT_MODE 2 on a leak of the reference, from a canceller      R2-1, Resets, RLS
                            with a[0][0] = 0.5, h[0] = 1, DELTA 1.0 and an odd NCO_FREQ.   engine
                            Without a restart every refit is a filter refit, with
                            FILTER_SWAP, the filter count and the model words kept.
                            rst_smp_n for 120 ns during the second filter block gives
                            STREAM_RESTART, the estimate held and a model refit busy at
                            once, still held 356 entries later. Its MODEL_SWAP ends the
                            hold: every output from the restart to the swap equals its
                            receive sample, the first that differs belongs to an entry at
                            the swap, and the residual falls ten times below the receive
                            power. A filter refit follows with FILTER_SWAP and the model
                            kept, and the next refit is a filter refit again
+test=restart_trip          REFIT_MODE 2 from the same canceller and leak at LAMBDA_SHIFT  R2-1, Resets, RLS
                            1, with ENERGY_MIN at full scale so that the filter refits     engine
                            swap without updates. After the first FILTER_SWAP the
                            reference is zero and ENERGY_MIN 0, and rst_smp_n for 120 ns
                            2 us later gives STREAM_RESTART alone, the estimate held and
                            a model refit busy. That refit winds up its reloaded matrix
                            on the silent block and trips with MODEL_RELOAD after 18
                            updates, the coefficients kept. The next refit must again be
                            a model refit with the estimate held. With LAMBDA_SHIFT 8 and
                            the leak back it swaps with 256 - (MEM_DEPTH + 6) updates,
                            ends the hold and lowers the residual tenfold, with the first
                            differing output at the swap as in filter_mode. A filter
                            refit without updates follows with FILTER_SWAP, REFIT_COUNT
                            and the model kept
+test=refit_exact           two of the cases of tests/cases, each from its own power-on.   DR-3, DR-8, RLS
+case=...refit_exact.hex    rls_refit_exact.hex: after each of four refits, the cause,     engine, Requests
+next_case=...guard.hex     UPDATE_COUNT, REFIT_COUNT and every coefficient word equal     that meet
                            the file. While each refit runs, the coefficient words are
                            read in turn, and each read returns the word before or after
                            the refit, whole, and never the old word after the new.
                            rls_refit_guard.hex: two model refits that trip the guard,
                            with MODEL_RELOAD, UPDATE_COUNT, REFIT_COUNT and kept
                            coefficients, read throughout each refit
+test=block_start           rls_block_start.hex, a model refit and the filter refit after  DR-1, RLS engine,
+block_case=...start.hex    it, with every word updating. Each pass runs the case from     Requests that meet
                            its own power-on and finds the first entry on the refitted
                            model by comparing every output with the reference model on
                            the old and the new model words. A first pass at the rated
                            clocks times the refit from its block at entry 256. Up to
                            three more passes trim clk_smp within 3887 to 4371 ps until
                            that entry lies one or two entries after a multiple of 256,
                            where the entries between the model and the capture stage
                            still used the old model. Each model refit gives the case's
                            UPDATE_COUNT and model words, and the filter refit after the
                            aimed swap gives FILTER_SWAP, UPDATE_COUNT, REFIT_COUNT and
                            every filter word of the case bit for bit
+test=apb                   reset value, write and read back of every register, byte       Registers,
                            addresses, pslverr on unmapped addresses, read-only registers  DR-8, RLS engine
                            and coefficient writes with REFIT_EN set or a refit busy, a
                            refit without updates on a constant full-scale reference
                            through a full-scale filter, whose energy sums exceed 2^56
                            and must not trip the guard. Fronthaul words against
                            fho_data two clk_fh cycles later. Filter-only refits on a
                            zero regressor with ENERGY_MIN 0. At LAMBDA_SHIFT 0, which
                            is taken as 1, the guard trips with FILTER_RELOAD after the
                            18 updates that take a diagonal entry from a DELTA of 1.0 to
                            saturation. The next refit starts again from DELTA, swaps
                            with 249 updates and keeps a model word written since the
                            last model swap. A stream restart in the middle of a filter
                            block abandons it without a swap. The model refit that the
                            restart asks for reloads from a full-scale DELTA and trips
                            at its first update word, and the refit after it is a model
                            refit again. REFIT_MODE 0 is then written, and the filter
                            refit that follows also reloads and trips at its first
                            update word, with FILTER_RELOAD and UPDATE_COUNT 0
+test=clip                  eight parts, each from its own power-on (+part=NAME runs       RXC_CLIP, CL-3 to
                            one): registers (bit 8 of IRQ_STATUS RW1C and of IRQ_ENABLE    CL-7, CL-9
                            RW, bits 31 to 9 zero, irq with bit 8), definition (I and Q
                            alone, both, each sign, exactly 32767 and -32768, rx_valid
                            clear), run (a clip in every slot), clear_race (36 clips
                            swept across a write of 1 to bit 8), apb_reset, core_reset
                            (a clip pending or in flight at rst_core_n, and the first
                            clip after it), reset_sweep (rst_core_n in each of 48
                            clk_core cycles across one clip's transfer, the ends
                            judged) and hold (CANCEL_EN 0, the estimate hold
                            after rst_smp_n with REFIT_EN clear and set)
==========================  =============================================================  ====================

The design check allows twelve runs, so filter_mode and restart_trip run
after silent in the run ``+test=silent,filter_mode,restart_trip``, and
block_start after the two exact cases in the run
``+test=refit_exact,block_start``. ``+test`` takes a list of tests separated
by commas. Each test of a list starts from its own power-on
and must make 100 checks of its own, and each can also be run alone by its
name. The silent words at the end of the period of rls_block_start.hex give
the same output on both models, so a swap that reaches one of them is known
only to a range of entries, and the next pass narrows that range.

The fronthaul check runs in every run that starts its traffic (apb, resets,
workload, silent). The check that rxc_i and rxc_q are zero while rxc_valid is
low runs in every cycle of every run after reset.

3.1 Cause RXC_CLIP
------------------

The clip run was written from the Interface Specification alone, by a
writer who did not read the RTL change, when release 1.1 added the cause by
an ECO. Random traffic with cancellation clips at any entry, so every other
run judges cause bits 7 to 0 and leaves bit 8 to the clip run. The reference
model flags each clipped entry. The two refit_exact cases share one run,
because the design check allows twelve runs.

On the RTL of release 1.1 (commit 577a06c, the patch of that release
applied to a copy) the bench passed 18 of 18 items and the design check 14
of 14. On release 1.0's RTL the same bench failed the clip run and the apb
run, whose IRQ_ENABLE read-back has 9 bits, and each of the seven parts
failed alone. Coverage on release 1.1's RTL was 99.886% of lines and 99.89%
of branches, with every line and branch of txnc_cancel, txnc_apb,
txnc_event_sync and txnc_datapath reached, and the mutant draw caught 28 of
30 and 17 of 20.

One mutant of an extra draw (seed 4) survives. It is reported under the net
name u_clip_events.source_reset_apb, but the gate that it changes is the OR
that forms track in u_core_events, because both event receivers take the
same reset copy core_reset_apb and the draw names that net by one of its
aliases. Only the input of the OR is stuck, so release_delay still loads
from the reset copy, and tracking is lost in exactly one clk_apb cycle, the
first in which the APB side sees core_reset_apb. In that cycle the mutant
takes a waiting toggle and stores the held word of the core events. While
clk_core runs, the source clears that word at most three clk_core cycles
(2.8 ns) after the copy rises, so the word is zero at the clk_apb edge that
stores it, no cause is set, and the acknowledge ends as in the design. The
ports differ only when clk_core is stopped, or slower than a third of
clk_apb, across that edge while a core event is in flight. The mutant then
delivers the event and the design drops it. The Interface Specification
(section 5.2) leaves a transfer in flight at a core reset delivered or lost,
so no test may judge it, and the mutant stays a listed survivor.

Four copies of the RTL were simulated against the design: the drawn mutant,
the same OR input stuck in u_clip_events, and the source reset input tied
low in each instance, which removes the whole tracking window. In the STREAM_RESTART
case, clk_apb is paused so that the toggle of STREAM_RESTART and the reset
copy reach clk_apb in the same cycle, and rst_core_n asserts with clk_core
running or stopped for 60 ns. The results are given in the following table.

====================================  ===============  ===============  ==============  ==============
Copy                                  STREAM_RESTART,  STREAM_RESTART,  test=clip       test=clip
                                      clk_core runs    clk_core stops   core_reset      reset_sweep
====================================  ===============  ===============  ==============  ==============
Design                                lost             lost             passes          passes
OR input stuck, u_core_events         lost             delivered        passes          same outcomes
(the drawn mutant)
OR input stuck, u_clip_events         lost             lost             fails, pass 2   same outcomes
Reset input tied low, u_core_events   lost             delivered        passes          same outcomes
Reset input tied low, u_clip_events   lost             lost             fails, pass 2   same outcomes
====================================  ===============  ===============  ==============  ==============

The part reset_sweep of +test=clip asserts rst_core_n for its minimum length
in each of 48 clk_core cycles from 40 ns after a clipping entry is driven,
which spans the transfer of its clip to clk_apb. Inside that window either
outcome is accepted. One more step before the entry must leave bit 8 clear,
and one 225 ns after it, more than 100 ns after the entry's output, must
leave it set. No other cause may be raised, and the first clip after every
release must set bit 8. On the design, 20 to 22 of the 48 steps kept the
clip and the others lost it. Every copy above gave the design's outcome in
each of the 48 steps. The part adds 0.4 s to the clip run.

Two checks of the bench judge an outcome that section 5.2 of the Interface
Specification leaves free. Pass 2 of core_reset expects a clip in flight at
rst_core_n to be lost, and the resets run expects the same of core events
pending or in flight. Both pass on the RTL, and pass 2 is what catches the
two u_clip_events copies above. A design that delivered such an event would
fail them while meeting the specification, so this is a listed weakness of
the bench and not a limit on the design.

4 Results
=========

The figures below come from the sign-off command on the RTL of commit
d74b23c, the re-pipelined engine, with Verilator 5.046, with the testbench
and the coverage exclusions described here.

4.1 Bench
---------

``signoff run signoff/txnc.toml --only lock,design,bench`` passed 18 of 18
bench items, with ``bench_msps`` = 265.62. The design check took 14 s and
the bench 70 s on a loaded machine, of which about 30 s is the Verilator
build. The twelve runs
take 16.6 s together (``rtl_simulation_s``). A test that continued the
silence until the model count reached 64 was tried and left out, because it
took 15 s of the 40 s budget alone and would take several times as long in
the gate-level runs.

The first runs of the testbench found two faults of the RTL, both
fixed before commit f5ca3b5: a power-on with all resets released together
was taken as a stream restart and held the estimate for 256 entries, and a
core-register read that met rst_core_n could complete with zero data and no
pslverr. From an all-ones start the irq run failed, because irq is high in
the first clk_apb cycle, before the APB reset has acted, and the run took
that for an irq with every cause masked. The run now watches irq from the
release of the resets, and every run passes on the RTL from an all-ones
start and from random starts. The gate-level check has not yet run the
present runs on a netlist.

The checks for the Requests that meet section of the Interface
Specification were added to the resets, reset_sweep, silent and refit_exact
runs, since the bench already has the twelve runs that the sign-off command
allows. ``signoff run signoff/txnc.toml --only bench`` on the RTL of commit
c2db8a5 with these runs passed 17 of 18 items in 61 s, build included, with
``rtl_simulation_s`` = 20.7 and ``bench_msps`` = 265.62. The failing item is
the reset_sweep run, which stops at its first failed check:

.. code-block:: text

   BENCH FAIL: reset_sweep at 131705000 ps: restart at offset 31: estimate
   not held (STATUS 00000009) without a later MODEL_SWAP (causes 00000080)

This is a fault of the RTL, and the check stays in as a listed miss. When
the stream restarts after the engine has asked for its coefficients to be
applied but before the swap, the refit sequence abandons the refit, but the
coefficient unit keeps the apply request and swaps at the next model
boundary. The datapath ends the estimate hold on that swap. The coefficients
of the abandoned block are therefore applied without MODEL_SWAP and without
a count in REFIT_COUNT, and cancellation resumes with coefficients that the
restart should have kept out, against the RLS Engine section 4.4 and the
Interface Specification section 9.5. In a run of the same bench with the
error limit raised, restarts at offsets 29, 30 and 31 failed, and from
offset 33 the swap came before the restart. The window is at least three
clk_core cycles at the end of each refit. On an RTL that drops the apply,
the run would take about 2 s more, because its restart search would then
run to the end.

4.2 Coverage
------------

``signoff run signoff/txnc.toml --only coverage`` measured all twelve runs
together on the re-pipelined engine, before the checks of the Requests that
meet were added. With them, the coverage check stops with an error on the
failing reset_sweep run and gives no figures. Its figures are given in the following
table, beside those of commit d6b531a on the earlier RTL.

==========  ===================  ===================  =====
Measure     Commit d6b531a       Now                  Bar
==========  ===================  ===================  =====
Lines       1695 of 1699, 99.8%  1746 of 1748, 99.9%  90%
Branches    899 of 905, 99.3%    900 of 901, 99.9%    90%
==========  ===================  ===================  =====

Code that no input can reach is left out by the exclusions of
signoff/txnc.toml, which are listed in the following table. Each of them
matched one point in this run.

==============  =========================  =========================================
Module          Point                      Reason
==============  =========================  =========================================
txnc_core_regs  state case, default        five states in three bits, leaving reset
                                           at IDLE
txnc_core_regs  register write, default    a write reaches only mapped, writable,
                                           non-coefficient words, each with its own
                                           item
txnc_nco_table  index case, default        the NCO folds the phase to an index of
                                           0 to 256
txnc_rls_refit  state case, default        nine states in four bits, leaving reset
                                           at R_IDLE
==============  =========================  =========================================

One branch point and its two lines are still not reached: the default item
of the sequencer state in txnc_rls_ctrl (line 433). It cannot be reached,
since the sequencer has fifteen states in four bits. It is not excluded,
because an exclusion matches by the text of the line, and the same text
stands at the default of the operation decode (line 213), which is reached.
No point of txnc_rls_mac is left unreached, against five clamp points on
the earlier RTL.

4.3 Mutants
-----------

``signoff run signoff/txnc.toml --only mutants`` gave the result in the
following table, on the runs as they stood before the checks of the
Requests that meet were added. The column Before gives the testbench of
commit 3a9e2a5 on the same RTL. The mutant check needs every run to pass
with no mutant on, so it fails while the reset_sweep run fails on the RTL,
and it has not been run with the added checks.

====================  ======  ========  =========  ======================================
Draw                  Caught  Bar       Before     Survivors
====================  ======  ========  =========  ======================================
30 over all modules   28      26 (85%)  24         capture free_set, basis cube_i
20 in control logic   16      14 (70%)  16         engine result_busy (two terms),
                                                   capture free_set, refit count bit 6
====================  ======  ========  =========  ======================================

Mutants that the command proved equivalent were replaced. The added check
and the checks of commit d6b531a catch the four mutants listed below, which
the earlier testbench let pass on this RTL.

* The gain k saturation check taken in every cycle (u_mac final_kgain
  stuck at 1). The check then also fires on any other sum whose value
  passes 2^56. No run formed such a sum, since every sum outside the gain k
  step stayed well inside the 32-bit range of its own shift. The apb run now
  makes a model refit without updates on a constant full-scale reference
  through a filter of eight taps at 32767, so the energy sum of each word
  reaches about 2^63. The refit must swap. The mutant trips the guard
  instead, and REFIT_COUNT stays at zero.
* A filter apply that also applies the model shadows (u_coef apply_model),
  caught by the model word that the apb run writes after the last model
  refit.
* The first stage of the clk_smp reset synchronizer stuck at 0
  (u_rst_smp_sync), caught by the resets run, which takes no entry before
  the fourth rising edge after a release of rst_smp_n.
* The second stage of the clk_smp reset copy into clk_apb stuck at 0
  (u_smp_reset_apb), caught by the resets run through the 200 ns pause of
  clk_smp after the release.

On the RTL of commit 8c0cc84 the draw left one more survivor, the
restart term of the filter swap stuck at 1 (u_coef filter_swap_now), since
only the model swap was searched against a stream restart. The filter swap
search of commit 4bbcfde catches it: with the mutant, reset_sweep fails on
a filter that changes without FILTER_SWAP, and the control draw catches 17
of 20.

The remaining survivors are not caught, for the reasons below. No test at
the ports can reach them.

* capture, cap_last_set inverted or stuck at 0 in the choice of the free
  set (u_capture free_set). The engine releases its bank set before it asks
  for the next block, so both sets are free whenever a block starts, and
  the engine reads the set that cap_last_set names. Which set is filled
  cannot be seen at any port.
* basis, bit 18 of the b3 clamp compare stuck at 0 (u_basis cube_i). The
  compare value > 2^20 - 1 of the 26-bit field depends only on its bits 25
  to 20, so the mutant is equivalent. The command's proof did not finish
  within its time because of the multiplier in front of it.
* engine control, op_operand or op_combine dropped from result_busy
  (u_ctrl). The flag is used while the engine waits for an energy and while
  it drains. The operations ahead of each wait, at least eight, enter the
  pipeline back to back, so whenever one stage holds an operation, the
  stage before or after it holds another, and the flag does not change.
* refit control, bit 6 of the model refit count stuck at 0 (u_refit
  sts_model_refits). A port test needs 64 model refits, about 0.8 ms of
  simulated time, which the run budget does not allow.

A stuck second stage of a txnc_reset_copy instance makes some run fail, at
either value and for all eight instances. This was checked outside the
sign-off command on the RTL of commit 3a9e2a5, on a copy in which each copy
output was forced in turn, since the command draws only one of these
mutants. The two copies that clear an event source (core_reset_apb_core and
smp_reset_apb_smp) are the hard ones. Stuck at 0, they leave pending causes
in the source, but the source sends them straight after its release, while
the APB side still ignores it. The resets run therefore pauses the clock of
that domain for 200 ns from its first cycle out of reset, so that a cause
left in the source would arrive after the APB side has stopped ignoring it.

5 Four-state check
==================

``scripts/x_check.sh`` runs ``tb/txnc_x_check_tb.sv`` in Icarus with the
RTL, the project's macro models and the kit model of the clock-gate cell. All
four resets are held for their minimum length, and from 100 ns after release
every output (rxc_valid, rxc_i, rxc_q, apb_pready, apb_pslverr, apb_prdata,
irq and fho_data) is checked for an unknown or floating bit on
every falling edge of its clock. The traffic enables cancellation over a
delay line of 255 entries that has not been written, so unwritten macro
words must not reach rxc. The script runs the check a second time with
unknown receive samples, and it passes only if that run fails, so the check
is seen to fail on a bad input at every use. It takes about 20 s.

``scripts/x_check.sh netlist`` runs the same bench on a netlist written
from a database (the routed one by default), with the kit's cell models and
without the physical-only cells. scan_out is left out there, because each
bit follows the last flop of its chain, which may be a data register
without a reset. On the routed database of run 004 it passed 1,140 checks
with no unknown bit, and the run with unknown receive samples failed.

On the netlists of commit 8c0cc84, synthesized and routed (release 1.0.1,
run 014), the netlist run failed: rxc_i and rxc_q were unknown in 266 of
1,140 checks, and in 386 on the routed netlist of release 1.1 (run 017).
Bit 40 of the q sums of model lanes 1 and 2 stayed unknown for the whole
run, while the lane products and the slot phase were known. In the Icarus
gate simulation the synthesized next-state gates of these registers do not
mask the register's own unknown value when the sum reloads in phase 2, and
the sums had no reset, so they started unknown and never left that state.
Equivalence with the RTL (every next state proved) and the gate-level bench
runs from random starts passed on the same netlists, so this was a
pessimism of the four-state simulation, not a fault of the function. The
RTL run passed, and so did the synthesized netlist of the RTL before
8c0cc84.

The registers to clear were found with the probe of the netlist run
(``X_CHECK_PROBE=1``, scripts/x_probe.py), which names every register of
the netlist that is still unknown when the run ends. The following table
gives the probe on three synthesized netlists of the same RTL with cause 8.

=====================================  ===========  ===================================
Netlist                                Check        Unknown registers at the end
=====================================  ===========  ===================================
No clear (release 1.1's ECO netlist)   386 unknown  6,845, among them bit 40 of sum_q
                                                    of model lanes 1 and 2 and every
                                                    register from the model's output
                                                    to rxc_i and rxc_q
Model and filter sums cleared          passed       6,021
Model sums cleared                     passed       6,021, the same registers
=====================================  ===========  ===================================

The model's two sums are the only registers that hold their start value
and lie ahead of an output. The filter's sums become unknown only behind
the model's output, and clearing them changes nothing in the probe, so
only the lane sums of the model (sum_i and sum_q of every lane) are
cleared by the core reset from release 1.2 on. The clear is synchronous,
in the D path of each flop, since the kit has no scan flop with a reset
(Datapath, section 6). The 6,021 registers left unknown are data
registers of the engine, the capture path and the memories' neighbours,
which this short run never loads and which reach no output in it.
The check itself is unchanged. Its run on the synthesized netlist is step
x_synth of ``make signoff``, and its run on the routed database is step
x_netlist. With the clear, the check passed on the synthesized netlist of
commit 2966e19 and on the routed netlist of run 018 (its 6_1_fill.odb,
before the flow's ECO added 13 hold buffers): 1,140 checks, 0 unknown, and
the run with unknown receive samples failed, as it must.

Icarus treats an unknown condition of an ``if`` as false, so an unknown
synchronized reset can still give known outputs in this simulation. The
gate-level runs from random and all-ones starts cover that case.

6 Scan shift
============

``scripts/scan_shift.sh`` writes the netlist of a database, traces every
chain from scan_in to scan_out through buffers and inverters, and fails on a
chain that ends at the wrong port, loops, mixes clocks or misses a scan
flop. tb/txnc_scan_tb.sv then shifts 400 checked bits (0011 runs and a
random pattern) through each chain with scan_en high and all clocks at
100 MHz, and checks each scan_out after exactly the chain's length with the
polarity that the chain's inversions give. A copy with the two chains of
tests/cases/scan_chain_broken.txt broken runs beside it, and the check
passes only if that copy fails on exactly those chains. On the routed
database of run 004 both runs behaved so, over 12 chains of 1,761 to 164
flops.

7 Not covered
=============

The following are not checked by these runs:

* shift timing and hold of the chains, which are left to static timing;
* the exact coefficients of refits on random traffic, which only the case
  files fix; random refits are judged by the residual;
* the NCO phase after a clk_smp reset, because the lost entries cannot be
  seen at the ports; runs with a clk_smp reset check the stream with
  NCO_FREQ 0 or with cancellation off after the restart;
* the exact clk_apb cycle in which an event and a clear of its bit meet; the
  sweep only shows that no event is lost;
* OUT_OVERFLOW on its own: the clock stops raise it only together with
  IN_OVERFLOW, so a lost OUT_OVERFLOW event would not be noticed;
* the refit counts above the few refits that each run makes, and their wrap
  at 2^16;
* clock frequencies other than the specified ones, apart from the capacity
  run, the restart search of the reset_sweep run and the trimmed clk_smp of
  the block_start test;
* the entry at which a write of DELAY, NCO_FREQ or CANCEL_EN takes effect
  while the stream runs, and the bound of 24 entries on it, because the
  bench makes these writes only while the reference is zero;
* a write of LAMBDA_SHIFT or ENERGY_MIN that meets the cycle in which a
  block is full, a write of DELTA while a refit is busy, and a write of
  OUT_LEVEL while the output runs;
* RESET_STATE read on the clk_apb edges after the release of rst_core_n, and
  an APB access that the master holds through rst_apb_n, since the bench's
  master abandons an access at rst_apb_n;
* a stream restart in the cycle after a swap, where only the coefficients
  would show a swap without its cause, because the refits of the restart
  search leave the coefficients unchanged;
* the first entry after a release of rst_core_n, apart from the rule that it
  is sampled after the release.
* events of the core and the clk_smp domain that reach clk_apb on one edge;
* the block start at MEM_DEPTH values other than 4, since the case files are
  written for MEM_DEPTH 4.

The block_start test has the following known weaknesses. Its aim rests on
the model refit taking the same number of cycles every time (ENERGY_MIN 0),
and a landing three entries after a multiple of 256 counts as a miss. A
block that starts one entry early changes the filter words only because the
first reference entry of the period is large with the seed of the case
(seed 3). With seed 7 a block one entry early gave the same words, and the
generator does not enforce this. After the restart, filter_mode judges
cancellation by a tenfold drop of the residual, not output for output,
because the NCO phase after a clk_smp reset cannot be seen at the ports.

The restart_trip test has the following known weaknesses. It shows one
tripped model refit followed by one that swaps, and not several trips in a
row (the apb run shows only that a model refit starts again after a trip).
Its filter refits run with ENERGY_MIN at full scale and make no update, to
keep the run short, so the first filter refit of the case with updates at
LAMBDA_SHIFT 1 is not made. The write of LAMBDA_SHIFT 8 after the trip is
checked to land within 200 entries of the interrupt, but its effect is not
read back. The test runs at MEM_DEPTH 4 only, because the bench's top
passes no parameter to the design.
