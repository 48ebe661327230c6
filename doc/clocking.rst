=====================
Clocking and Resets
=====================

Chilaw-TXNC runs on four clocks that are asynchronous to each other. The core
clock carries the datapath, the engine and the core registers. The sample
clock carries the stream ports and one half of each sample FIFO. The APB clock
carries the APB slave, the interrupt registers and the receivers of the
interrupt events. The fronthaul clock carries only the two stages of the
fronthaul bus. Each domain has its own reset port, and every signal that
passes between domains goes through one of the schemes of section 3.

This section gives the clocks, the crossings with their synchronizer depths,
the resets and the minimum length of each reset. What each reset does at the
ports is given in the Interface Specification, section 5.

1 Clocks
========

The clocks are listed in the following table. In the shift mode every clock
runs at 100 MHz.

=========  ===========  ===========  =========================================
Clock      Period (ps)  Reset port   Logic
=========  ===========  ===========  =========================================
clk_core   941.17       rst_core_n   datapath, coefficients, capture, engine,
                                     core registers, core halves of the
                                     sample FIFOs, sources of core events
clk_smp    4069.01      rst_smp_n    stream port registers, sample halves of
                                     the sample FIFOs, sources of sample
                                     events
clk_fh     2560         rst_fh_n     fronthaul stages
clk_apb    10000        rst_apb_n    APB slave, IRQ_STATUS, IRQ_ENABLE,
                                     RESET_STATE, event receivers
=========  ===========  ===========  =========================================

1.1 Clock gates
---------------

Clock gates are kit integrated clock gates (ICGx1_ASAP7_75t_R) behind the
wrapper txnc_clock_gate. They stop the engine while it is idle, the capture
path while it is not capturing and the coefficient shadows while no write is
pending. The test enable of every gate is driven by scan_en, so all clocks run
free in the shift mode.

A macro clock pin with a scheduled offset has a gate of its own, beside the
gate of its unit and with the same enable. The clock tree drives the CLK pin
of such a gate from a tree net that arrives early enough for the offset,
which a pin behind the unit gate cannot reach. The basis gates also open for
engine reads, because the basis banks are read while the capture gate is
closed. The gates of clk_core are listed in the following table.

====================================  ===============================  ==================================  ===========
Gate instance                         Enable                           Clocks                              Offset (ps)
====================================  ===============================  ==================================  ===========
u_rls/u_gate                          engine on, or core reset         engine registers, wclk of both      0
                                                                       matrix macros
u_rls/u_gate_model_read               engine on, or core reset         rclk of u_rls/u_model_matrix        -100
u_rls/u_gate_filter_read              engine on, or core reset         rclk of u_rls/u_filter_matrix       -100
u_capture/u_gate                      capture armed or writing, or     capture write registers             0
                                      core reset
u_capture/gen_set[s].u_gate_basis     capture gate enable, or engine   clk of basis bank s                 -80
                                      read
u_coef/gen_model_shadow[w].u_gate     shadow write of model word w     model shadow word w                 0
u_coef/gen_filter_shadow[w].u_gate    shadow write of filter word w    filter shadow word w                0
====================================  ===============================  ==================================  ===========

1.2 Clock tree level budget
---------------------------

The clk_core tree must bring every register within 350 ps of the clock port
at the slow corner, with at most 80 ps between the earliest and the latest
register that has no scheduled offset. The free registers hang on the root
tree, and each clock gate is driven from the level of the root tree whose
arrival, plus the gate and its own tree, lands its registers on the free
registers' mean. Large gates are split into copies of at most 200 loads
within 50 um, each at the centre of its loads, so that no gated tree is
deeper than three levels; loads on both sides of a macro go to different
copies, so that no gated tree is centred on a macro. Four rules keep long
wires off the tree:

- a macro clock pin or port register whose tap lies more than 25 um away
  is fed through an SLVT BUFx12 beside the tap, so that its wire hangs on
  a buffer of its own and not on a net that also clocks gates or registers;
- a leaf whose loads spread more than 30 um from their centre, or lie on
  both sides of a macro, is split, down to single loads;
- a net feeding leaves whose loads are a third or more split buffers and
  spread more than 50 um is split the same way;
- a register that hangs on an upper net among leaf buffers, further than
  30 um from its driver, gets a buffer of its own on that net.

After routing, a tree net whose loads' extracted arrivals spread by more
than 40 ps has its late loads moved to buffers of their own at the same
depth (Floorplan, Power Grid and Clock Tree, section 6), since
the tree builder sees only the placement's estimate of a wire.

The budget of each segment at the slow corner is given in the following
table. A level is an SLVT BUFx12 with its M5 wire.

========================================  ===========  ======================
Segment                                   Levels       Budget (ps)
========================================  ===========  ======================
Clock port to tree root                   2            50
Root to free register leaves              5            180 (36 a level)
Leaf net to register clock pin            -            10
Mean of the free registers                -            240
Root to a gate's drive buffer             1 to 3       36 to 110
Drive buffer and gate (BUFx6f, ICGx4)     2            55
Gate to its registers                     2 to 3       75 to 110
Spread about the mean                     -            +-30 (target 60 skew)
Latest register                           -            at most 320 (limit 350)
========================================  ===========  ======================

Detailed routing moved the skew of run 007 from 65.3 ps after the tree to
80.9 ps, so the tree is built with 20 ps of the skew limit left unused.

2 Synchronizers
===============

Three wrappers hold every synchronizer flop of the design. The flops are named
sync_stage1 and sync_stage2 in each of them, so that the flow can find them by
name and keep them out of the scan chains. The wrappers are listed in the
following table.

==================  ======  ===================================================
Wrapper             Stages  Use
==================  ======  ===================================================
txnc_reset_sync     2       reset port to domain reset, asserted
                            asynchronously, released on the second clock edge
txnc_reset_copy     2       level of a foreign domain reset, asserted and
                            released on the clock of this domain
txnc_sync           2       level, Gray pointer or toggle, with an optional
                            synchronous clear
==================  ======  ===================================================

The reset synchronizers hold the only flops with an asynchronous reset (or
set). Every other flop uses a domain reset synchronously, so that each of them
can become a scan flop.

A two-stage synchronizer passes a change of its input to its output between
one and two periods of its own clock after the change, and one period later
when the first stage resolves late. The derivations below therefore count
three destination periods for every synchronizer, written 3 T with T the
period of the destination clock.

3 Crossings
===========

The crossings are listed in the following table. Held words are written in
the source domain and read in the destination domain only after a
synchronized pointer, request or toggle shows that they are stable.

=================  ==========  =======================================  =======
Content            Direction   Scheme                                   Stages
=================  ==========  =======================================  =======
Input entries      smp, core   FIFO of 8 words of 65 bits, 4-bit Gray   2
                               pointers, words read in clk_core
Output entries     core, smp   FIFO of 16 words of 33 bits, 5-bit Gray  2
                               pointers, words read in clk_smp
OUT_LEVEL          core, smp   3-bit static level, taken after two      2
                               equal samples
Register request   apb, core   level request, held address, write flag  2
                               and write data
Register answer    core, apb   level acknowledge, held read data and    2
                               error flag
Stream up          core, apb   level, for RESET_STATE                   2
Core events        core, apb   toggle request and toggle acknowledge,   2
                               6-bit held word
Sample events      smp, apb    toggle request and toggle acknowledge,   2
                               2-bit held word
Clip event         core, apb   toggle request and toggle acknowledge,   2
                               1-bit held word
Domain resets      all         txnc_reset_copy, section 4               2
=================  ==========  =======================================  =======

3.1 Sample FIFOs
----------------

The input FIFO is written on every clk_smp edge while the stream is up. Each
word holds both samples of one entry, with each sample already zero where its
valid bit is low, and the receive valid bit. The core half presents the
oldest word in an output register with entry_avail, and loads the next word
when the datapath takes it, so the input can hold 8 entries in the FIFO and a
ninth in the register. A word that finds the FIFO full is dropped and raises
IN_OVERFLOW.

The output FIFO is written once for each entry that the datapath completes.
The sample side sees the write pointer two or three clk_smp cycles late, so in
steady state the FIFO holds about OUT_LEVEL + 3 words. Sixteen words leave room
for the largest OUT_LEVEL of 7 and for the jitter of one slot against the
clk_smp edges. The sample side waits until it sees OUT_LEVEL words (1 when
OUT_LEVEL is 0), then pops one word on every edge. A pop that finds the FIFO
empty raises OUT_UNDERFLOW and starts a new wait. rxc_valid, rxc_i and rxc_q
are registers, and rxc_i and rxc_q are zero whenever rxc_valid is low.

OUT_LEVEL reaches clk_smp without a handshake. A new value is used only after
two equal synchronized samples, so a write that lands during a wait cannot
start the output on a mix of old and new bits.

3.2 Register requests
---------------------

An APB access to an address of 0x040 or above is passed to the core registers
with a four-phase handshake. The APB side loads the held address, write flag
and write data, then raises the request. The core side sees the request,
performs the access in one cycle (a coefficient access waits for the
coefficient unit), holds the read data and error flag, and raises the
acknowledge. The APB side completes the transfer, drops the request, and
starts no new request until it sees the acknowledge low.

Because the request is a level and the access is a single core cycle, a
request that is in flight when either side is reset is performed whole or not
at all. The held words have no reset, so they never change while the core may
read them. The acknowledge synchronizer has no reset either, so the APB side
sees the true acknowledge from the first cycle after its own reset.

3.3 Interrupt events
--------------------

Each cause has a pending bit in its source domain. When no transfer is
outstanding and some bit is pending, the source copies the pending bits to the
held word, clears them and inverts the request toggle. The APB side sees the
toggle, sets the held causes in IRQ_STATUS and returns the toggle as the
acknowledge. Events that arrive meanwhile collect in the pending bits and go
with the next transfer, so no event is lost, however close it follows
another. One transfer and its acknowledge take at most 4 T_apb + 3 T of the
source clock, which is 43 ns for core events and 52 ns for sample events.

RXC_CLIP has a transfer of its own (u_clip_events), built like the core
events and stopped and cleared with them. It is a second instance rather
than a seventh bit of the core events because release 1.1 added it by an
ECO that could only add cells, and the design keeps that form. Its order
against the other core causes is therefore free (Interface Specification,
section 9.3).

The request synchronizer and the acknowledge of the APB side are not reset by
rst_apb_n. A transfer that arrives while the APB side is in reset is taken
after the release, so events raised during an APB reset are delivered. The
reset of the source domain clears the pending bits, the held word and the
toggle (section 4.2), and the APB side tracks the toggle without taking it
while it sees that reset and for three clk_apb cycles after, so the clear is
never taken as a transfer.

4 Resets
========

4.1 Domain resets and copies
----------------------------

Each reset port enters its own txnc_reset_sync. A reset of the core or the
sample domain is copied into the other two domains that share a crossing with
it, and each copy is copied back to show its source that the other side has
seen the reset. The copies are listed in the following table.

=====================  =========  ===========================================
Copy                   Clock      Use
=====================  =========  ===========================================
core_reset_smp         clk_smp    stops and clears the sample FIFO halves
smp_reset_core         clk_core   stops and clears the core FIFO halves,
                                  marks a stream restart
core_reset_smp_core    clk_core   clears the core FIFO halves
smp_reset_core_smp     clk_smp    clears the sample FIFO halves
core_reset_apb         clk_apb    pslverr for core registers, RESET_STATE
                                  bit 0, core event receiver
smp_reset_apb          clk_apb    sample event receiver
core_reset_apb_core    clk_core   clears the core event sources
smp_reset_apb_smp      clk_smp    clears the sample event source
=====================  =========  ===========================================

rst_apb_n has no copy. The register handshake and the event receivers
recover from an APB reset without any action in the core or sample domain
(sections 3.2 and 3.3). rst_fh_n has no crossing.

4.2 Stop and clear
------------------

A FIFO half or event source is stopped as soon as its own domain sees either
reset, so it writes, reads and sends nothing. Its pointers, toggle and held
word are cleared only once the other domain is known to have stopped, that
is, while the copy of the other domain's reset or the returned copy of its
own reset is asserted. This order keeps a half that is still running from
seeing a pointer jump by several bits. The stop and clear conditions are
given in the following table.

==================  ===============================  ==============================
Part                Stopped while                    Cleared while
==================  ===============================  ==============================
Core FIFO halves    rst_core, smp_reset_core,        smp_reset_core,
                    core_reset_smp_core              core_reset_smp_core
Sample FIFO halves  rst_smp, core_reset_smp,         core_reset_smp,
                    smp_reset_core_smp               smp_reset_core_smp
Core event sources  rst_core, core_reset_apb_core    core_reset_apb_core
Sample event        rst_smp, smp_reset_apb_smp       smp_reset_apb_smp
source
==================  ===============================  ==============================

The stream is up in the core domain while the core FIFO halves are not
stopped. STATUS bit 3 and the stream_up signal to the datapath show this
state, and RESET_STATE bit 1 shows its synchronized copy. The stream comes up
at most 19 ns after a release of rst_core_n and 16 ns after a release of
rst_smp_n. STREAM_RESTART is raised when the stream comes up after a clk_smp
reset that cut a stream which had been up since the last core reset.

The core is seen out of reset in the APB domain when core_reset_apb falls, up
to 3 T_core + 3 T_apb (33 ns) after rst_core_n is released. Until then
RESET_STATE bit 0 reads 1 and an access to a core register completes with
pslverr.

4.3 Minimum lengths
-------------------

A reset must last until every copy it needs has reached its domain and
returned. Each row of the following table is one such condition, counted from
the assertion of the reset port with 3 T for each synchronizer, and the
largest condition of each reset sets its minimum. The periods are those of
the functional mode (T_core 0.941 ns, T_smp 4.069 ns, T_apb 10 ns,
T_fh 2.56 ns).

============  ====================================  ===================  ===========
Reset         Condition                             Cycles               Length (ns)
============  ====================================  ===================  ===========
rst_core_n    sample FIFO halves cleared and seen   3 T_smp + 3 T_core   15.0
              back in the core
rst_core_n    core event source cleared after the   3 T_apb + 3 T_core   32.8
              APB side has seen the reset
rst_core_n    APB side has aborted the request      3 T_apb + 1 T_apb    40.0
              before the core request synchronizer
              leaves reset
rst_smp_n     core FIFO halves cleared and seen     3 T_core + 3 T_smp   15.0
              back in clk_smp
rst_smp_n     sample event source cleared after     3 T_apb + 3 T_smp    42.2
              the APB side has seen the reset
rst_smp_n     stream restart marked in the core     3 T_core + 1 T_core  3.8
rst_apb_n     one clk_apb edge within the reset     1 T_apb              10.0
rst_fh_n      one clk_fh edge within the reset      1 T_fh               2.6
============  ====================================  ===================  ===========

The resulting minimum lengths are compared with those of the Interface
Specification, section 5.1, in the following table. Each domain reset stays
asserted for two or three cycles of its clock after the port is released,
which adds margin that the table does not count.

============  ==============  ==============  ===========
Reset         Required (ns)   Specified (ns)  Margin (ns)
============  ==============  ==============  ===========
rst_core_n    40.0            100             60.0
rst_smp_n     42.2            100             57.8
rst_apb_n     10.0            100             90.0
rst_fh_n      2.6             20              17.4
============  ==============  ==============  ===========

In the shift mode every period is 10 ns, and the largest condition of
rst_core_n and of rst_smp_n grows to 60 ns, which the specified 100 ns still
covers. A reset shorter than its minimum can leave a FIFO or an event source
uncleared, but no pointer or toggle is ever cleared before the other side has
stopped.

5 Timing of the crossings
=========================

Crossings are bounded by set_max_delay -ignore_clock_latency with
set_false_path -hold. A Gray pointer may change one bit in each period of its
source clock, and a held word must settle within one destination period after
the first synchronizer stage has sampled its qualifier. Every crossing path is
therefore bounded by the shorter period of its two clocks, as given in the
following table.

==================  ===============
Clocks              Max delay (ps)
==================  ===============
clk_core, clk_smp   941
clk_core, clk_apb   941
clk_smp, clk_apb    4069
==================  ===============

The reset ports are asynchronous inputs. Each of them reaches only its own
txnc_reset_sync.
