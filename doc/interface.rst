======================================
Chilaw-TXNC Interface Specification
======================================

Chilaw-TXNC (``txnc``) removes the transmitter noise that leaks into one
receiver of an FDD radio unit. It takes the predistorted transmit reference
and the receive stream at 245.76 MS/s, rebuilds the leaked noise with a
memory-polynomial model, an NCO shift and an adaptive filter, and returns the
cleaned receive stream. A recursive-least-squares (RLS) engine refits the
model and the filter in turn on captured blocks of 256 samples. Control and
coefficient readback use 32-bit APB. A 264-bit fronthaul bus passes through
the block from west to east.

This document gives what is seen at the ports and registers. The arithmetic
of the engine is in the RLS engine section of the design specification.

1 Ports
=======

Every port is registered at the boundary, with no logic ahead of the first
flop or after the last. The ports are listed in the following table.

=================  =====  ======  =========  ==========================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ==========================================
clk_core           in     1                  core clock, 1.0625 GHz
rst_core_n         in     1       async      core reset, active low
clk_smp            in     1                  sample clock, 245.76 MHz
rst_smp_n          in     1       async      sample-domain reset, active low
clk_fh             in     1                  fronthaul clock, 390.625 MHz
rst_fh_n           in     1       async      fronthaul reset, active low
clk_apb            in     1                  APB clock, 100 MHz
rst_apb_n          in     1       async      APB reset, active low
txref_i, txref_q   in     2 x 16  clk_smp    transmit reference, two's complement
txref_valid        in     1       clk_smp    transmit reference valid
rx_i, rx_q         in     2 x 16  clk_smp    receive sample, two's complement
rx_valid           in     1       clk_smp    receive sample valid
rxc_i, rxc_q       out    2 x 16  clk_smp    cleaned receive sample
rxc_valid          out    1       clk_smp    cleaned receive sample valid
fhi_data           in     264     clk_fh     fronthaul bus in
fho_data           out    264     clk_fh     fronthaul bus out
apb_psel           in     1       clk_apb    APB select
apb_penable        in     1       clk_apb    APB enable
apb_pwrite         in     1       clk_apb    APB write
apb_paddr          in     12      clk_apb    APB byte address
apb_pwdata         in     32      clk_apb    APB write data
apb_prdata         out    32      clk_apb    APB read data
apb_pready         out    1       clk_apb    APB ready
apb_pslverr        out    1       clk_apb    APB error
irq                out    1       clk_apb    interrupt, active high, level
scan_en            in     1                  scan shift enable, 0 in functional mode
scan_in            in     12                 scan chain inputs
scan_out           out    12                 scan chain outputs
=================  =====  ======  =========  ==========================================

Samples are signed fractions with 15 fraction bits (Q1.15). All clocks are
asynchronous to each other.

2 Sample streams
================

2.1 Input
---------

On every rising edge of clk_smp while the stream is up (section 5), the block
takes one entry: txref_i, txref_q, txref_valid, rx_i, rx_q and rx_valid,
sampled together. Every edge gives an entry, whether or not a valid bit is
set. The entries are numbered n = 0, 1, 2 and so on in arrival order, from the
last release of rst_core_n.

A reference with txref_valid low enters as zero. A receive sample with
rx_valid low enters as zero and its entry produces an output with rxc_valid
low.

The entries cross to clk_core through one FIFO of 8 entries and an output
register, so nine entries can wait. The core takes
one entry per slot of four core cycles, so the core can take 265.6 M entries
per second against the stream's 245.76 M. If the FIFO is full when an entry
arrives, the entry is dropped and the cause IN_OVERFLOW is raised.

2.2 Output
----------

Each entry produces exactly one output entry, in order: rxc_valid, rxc_i and
rxc_q. The outputs cross back to clk_smp through a FIFO of 16 entries. The
clk_smp side sees a write two to three cycles late, so the FIFO holds about
OUT_LEVEL + 3 entries in steady state. After
the stream comes up, the clk_smp side waits until the FIFO holds OUT_LEVEL
entries and then pops one entry on every clk_smp edge. The latency from an
entry at the input ports to its output at rxc is therefore constant for as
long as the stream stays up and the clocks keep their rates, and rxc_valid
follows rx_valid at that latency. Section 9.4 gives the latency after
clk_core has been slow or stopped.
If the FIFO is empty when a pop is due, the cause OUT_UNDERFLOW is raised,
rxc_valid is low for that cycle, and the side waits again for OUT_LEVEL
entries. An output entry that finds the FIFO full is dropped and raises
OUT_OVERFLOW.

rxc_i and rxc_q are zero in every cycle in which rxc_valid is low.

2.3 Throughput
--------------

With clk_smp at exactly a quarter of clk_core the FIFOs neither fill nor
empty, and the block delivers 265.6 MS/s of cleaned samples.

3 Datapath arithmetic
=====================

For entry n, let r[n] be the reference and d[n] the receive sample (zero
where their valid bits are low). The output is computed as below. All right
shifts are arithmetic and round toward minus infinity. sat_w(v) clamps v to
the signed range of w bits. Complex products are exact before any shift.
Histories before the first entry after a core reset are zero.

3.1 Delay line
--------------

The delayed reference is x[n] = r[n - D], with D the value of DELAY. x[n] is
zero when fewer than D + 1 entries have passed since the last core reset.

3.2 NCO
-------

The phase is a 32-bit accumulator: phi[0] = 0 after a core reset and
phi[n+1] = phi[n] + NCO_FREQ modulo 2^32. With p = phi[n] bits 31 to 22,
C = round(32767 cos(2 pi p / 1024)) and S = round(32767 sin(2 pi p / 1024)),
where round(v) is floor(v + 0.5), the rotated reference is

   xr_i = sat16((x_i C - x_q S) >> 15)

   xr_q = sat16((x_i S + x_q C) >> 15)

3.3 Basis terms
---------------

Each term is 21 bits with 17 fraction bits (Q4.17).

   e  = (xr_i^2 + xr_q^2) >> 13        (unsigned, 19 bits)

   b1 = xr << 2

   b3 = sat21((xr e) >> 15)

   b5 = sat21((b3 e) >> 17)

3.4 Model
---------

With M = MEM_DEPTH (4 in this build), the model has 3M complex coefficients
a[k][m] in Q2.14, for order index k = 0, 1, 2 (orders 1, 3, 5) and tap
m = 0 to M - 1. The model output is

   y[n] = sat16((sum over k, m of a[k][m] b_k[n - m]) >> 16)

3.5 Filter
----------

The filter has 8 complex taps h[t] in Q2.14. The noise estimate is

   z[n] = sat16((sum over t = 0 to 7 of h[t] y[n - t]) >> 14)

3.6 Canceller
-------------

The cleaned sample is c[n] = sat16(d[n] - z[n]) while CTRL.CANCEL_EN is 1 and
the estimate is not held, and c[n] = d[n] otherwise. rxc_valid carries the
entry's rx_valid, and rxc_i and rxc_q carry c while it is set and zero
otherwise.

An entry clips when it has rx_valid set, it is cleaned by subtraction, and
the I or the Q difference d[n] - z[n] lies outside -32768 to 32767, so that
sat16 changes it. Each such entry raises RXC_CLIP (section 6.2). An entry
that is not subtracted, because the estimate is held for it or CANCEL_EN is
0 when it is cleaned, never clips. Which entries around a write of
CANCEL_EN are subtracted is given in section 9.2.

4 Refits
========

With CTRL.REFIT_EN set, the engine refits the model and the filter in turn,
starting with the model. CTRL.REFIT_MODE can instead select model refits
only, or filter, and model refits after a stream restart until one swaps.
For each refit a block of 256 consecutive entries is captured into the free
bank set: the basis terms b1, b3 and b5, the model output y and the receive
sample d of each entry. Each block starts at an entry whose number n is a
multiple of 256, the first such entry whose y comes from the model in use
when the engine asks for the block.
The engine asks for a block when a refit starts, and a refit starts only
after the previous one has ended, so one block is captured at a time. A block
for a filter refit is therefore always captured after the last model swap,
and its y comes from the model in use. The kind of a refit is fixed when it
starts.

A refit starts from the coefficients in use and from the inverse-correlation
matrix that the previous refit of the same kind left. When the refit ends,
its coefficients are applied to the datapath together at a slot boundary
(a swap), and the cause MODEL_SWAP or FILTER_SWAP is raised. The step order,
the warm-up words at the start of each block, the energy threshold and the
wind-up guard are given in the RLS engine section of the design
specification. A guard trip stops the refit, keeps the coefficients in use,
reloads that matrix with DELTA times the identity and raises MODEL_RELOAD or
FILTER_RELOAD.

5 Resets
========

Each clock domain has its own reset. A reset is asserted asynchronously and
released through a synchronizer in its domain. Each clock must run while its
reset is asserted, because apart from the reset synchronizers every register
takes its reset on a clock edge. Every other domain that shares a crossing
that needs it receives a copy of the reset through a two-flop synchronizer,
which both asserts and releases on that domain's clock edge.
The APB-to-core handshake is a level request and acknowledge that resolves a
reset of either side by itself, so rst_apb_n has no copy in the core.
The stream is up while clk_core and clk_smp are both out of reset, as seen in
each of the two domains.

5.1 Minimum lengths
-------------------

The minimum length of each reset is given in the following table. It covers
the domain's own synchronizer, the copy into every other domain that it
reaches, and the return of the acknowledge from there.

============  =====================  ============
Reset         Domains reached        Minimum (ns)
============  =====================  ============
rst_core_n    core, smp, apb         100
rst_smp_n     smp, core, apb         100
rst_apb_n     apb                    100
rst_fh_n      fh                     20
============  =====================  ============

5.2 What each reset does
------------------------

The effect of each reset asserted alone is given in the following table.

============  ===============================================================
Reset         Effect
============  ===============================================================
rst_core_n    Every core register returns to its reset value, so CTRL,
              DELAY, NCO_FREQ and the coefficients are cleared, and any refit
              and capture are abandoned. Both FIFOs are held in reset and no
              input entry is taken. rxc is held low from the third or fourth
              clk_smp edge after the assertion, and entries popped before
              then are valid outputs. An APB access to a core register
              completes with pslverr. The APB registers and pending causes
              are kept, and no cause is raised by the reset.
rst_smp_n     Both FIFOs are held in reset and no entry is taken. rxc is held
              low from the first clk_smp edge after the assertion, and
              entries popped before then are valid outputs. Entries taken in
              the last four clk_smp cycles before the assertion can be lost
              before they reach the core, and which are lost is free. The
              core keeps its registers and coefficients. When the
              stream comes up again the core abandons any refit, discards
              both captured blocks, marks the model matrix for reload, makes
              the next refit a model refit and raises STREAM_RESTART. The
              estimate is held at zero (c = d) until the next model swap or,
              with REFIT_EN clear, until 256 entries have passed. Because the
              refit in progress is abandoned, the next model swap always
              comes from a block of new samples.
rst_apb_n     The APB registers (IRQ_ENABLE, IRQ_STATUS) are cleared and
              pready is low. An APB write to a core register that is in
              flight either takes effect whole or not at all. The core keeps
              running. No cause is raised by the reset.
rst_fh_n      Both fronthaul stages are cleared, so fho_data is zero.
============  ===============================================================

rst_core_n also clears the lane sums of the model, which are not in the
register map. Each sum is loaded afresh in every slot before an
entry uses it, so the clear changes no output. It keeps the start value of
the sums known in a four-state simulation of the netlist (Verification
Plan, section 5).

The following rules also hold at the reset edges.

* For up to 33 ns after rst_core_n is released, the APB side still sees the
  core in reset. RESET_STATE[0] reads 1 and a core-register access completes
  with pslverr until then.
* A cause raised in the core or clk_smp domain while rst_apb_n is asserted is
  delivered after rst_apb_n is released.
* A cause that is pending when its own domain is reset is lost. One whose
  transfer is in flight is delivered or lost, and which one is free.
* STREAM_RESTART is raised, and the estimate held, when the stream comes up
  after a clk_smp reset that cut a stream which had been up since the last
  core reset. A power-on, with every reset released together, raises neither.

The estimate hold after a clk_smp reset exists because the samples lost
during the reset leave the NCO phase and the delay line out of step with the
radio, so the old coefficients would no longer cancel.

5.3 Accesses at a release
-------------------------

Edges are counted from the release of the reset port, and edge 1 is the first
rising edge of the named clock after it. An APB access is placed by the edge
that samples its setup phase. The outcome of an access or entry that meets
the end of a reset is given in the following table.

============  ==================================  =====================================
Reset         Access or entry                     Outcome
============  ==================================  =====================================
rst_core_n    core register, setup during the     pslverr, nothing changes
              reset or on clk_apb edge 1
rst_core_n    core register, setup on clk_apb     pslverr with nothing changed, or
              edge 2                              performed, and which one is free
rst_core_n    core register, setup on clk_apb     performed
              edge 3 or later
rst_apb_n     any register, setup on clk_apb      performed, with pready low until the
              edge 1                              domain reset falls on edge 2
rst_smp_n     first entry taken                   the one sampled on clk_smp edge 4
                                                  or 5
rst_fh_n      words on fhi_data                   the words of clk_fh edges 1 and 2
                                                  are dropped and fho_data stays zero,
                                                  then section 7 holds from the word
                                                  of edge 3 or 4
============  ==================================  =====================================

A read of RESET_STATE placed on the same clk_apb edges after rst_core_n
returns bit 0 as 1 on edge 1, either value on edge 2 and 0 from edge 3.

A core-register access that is still in flight when rst_apb_n is asserted is
performed whole or not at all. The next core-register access after the
release waits until the core has dropped the acknowledge of that access, so
it can take a few more clk_apb cycles than usual.

6 APB
=====

The interface is APB3 with wait states. apb_paddr bits 1 and 0 are ignored.
A register in the core domain is reached through a request and acknowledge
handshake with held data, so an access to it takes several clk_apb cycles. An
access to an unmapped address, a write to a read-only register, and any
access to a core register while the core is in reset complete with
apb_pslverr high and change nothing. Reads that complete with pslverr return
zero.

6.1 Register map
----------------

The registers are listed in the following table. Reset values are zero except
where given. Bits outside the listed fields read zero and ignore writes.

=======  ============  ======  ======  ==========================================
Offset   Name          Domain  Access  Fields
=======  ============  ======  ======  ==========================================
0x000    ID            apb     RO      0x5458_4E43
0x004    IRQ_STATUS    apb     RW1C    causes, section 6.2
0x008    IRQ_ENABLE    apb     RW      one enable for each cause
0x00C    RESET_STATE   apb     RO      [0] core in reset, [1] stream down
0x040    CTRL          core    RW      [0] CANCEL_EN, [1] REFIT_EN,
                                       [3:2] REFIT_MODE (0 and 3 alternate,
                                       1 model only, 2 filter, and model
                                       refits after a stream restart until
                                       one swaps)
0x044    STATUS        core    RO      [0] refit busy, [1] refit kind
                                       (1 filter), [2] estimate held,
                                       [3] stream up
0x048    DELAY         core    RW      [7:0] delay in entries
0x04C    NCO_FREQ      core    RW      [31:0] phase step per entry
0x050    LAMBDA_SHIFT  core    RW      [3:0] s, lambda = 1 - 2^-s, reset 8
0x054    ENERGY_MIN    core    RW      [31:0] regressor energy threshold
0x058    DELTA         core    RW      [31:0] matrix reload value
0x05C    OUT_LEVEL     core    RW      [2:0] output FIFO start level, reset 4
0x060    REFIT_COUNT   core    RO      [15:0] model refits, [31:16] filter
                                       refits, each wrapping
0x064    UPDATE_COUNT  core    RO      [15:0] updates in the last block
0x068    MEM_DEPTH     core    RO      MEM_DEPTH of the build (4)
0x100    MODEL_COEF    core    RW      3M words from 0x100: word 4 (k M + m)
                                       holds a[k][m], [15:0] I, [31:16] Q
0x180    FILTER_COEF   core    RW      8 words from 0x180: h[t], as above
=======  ============  ======  ======  ==========================================

The formats of ENERGY_MIN and DELTA are given in the RLS engine section of
the design specification. OUT_LEVEL of 0 is taken as 1.

6.2 Interrupt causes
--------------------

A cause bit is set by its event and cleared by writing 1 to it. irq is high
while any cause bit and its enable are both set. The causes are listed in the
following table.

===  ===============  =======  ===========================================
Bit  Cause            Source   Event
===  ===============  =======  ===========================================
0    MODEL_SWAP       core     new model coefficients applied
1    FILTER_SWAP      core     new filter coefficients applied
2    MODEL_RELOAD     core     model matrix guard tripped
3    FILTER_RELOAD    core     filter matrix guard tripped
4    IN_OVERFLOW      smp      input entry dropped, FIFO full
5    OUT_UNDERFLOW    smp      output FIFO empty when a pop was due
6    OUT_OVERFLOW     core     output entry dropped, FIFO full
7    STREAM_RESTART   core     the stream came up after a clk_smp reset
8    RXC_CLIP         core     an entry clipped in the canceller
                               (section 3.6)
===  ===============  =======  ===========================================

IRQ_STATUS and IRQ_ENABLE hold bits 8 to 0, and bits 31 to 9 read zero.
Bit 8 was reserved in release 1.0, and release 1.1 added RXC_CLIP by an ECO.

Every event is delivered, however close it follows another. An event sets a
pending bit in its own domain, and the pending bits are sent to clk_apb with a
toggle that is acknowledged before the next is sent, so events that arrive
meanwhile are merged into the next transfer. An event raised in the same
cycle as a write of 1 to its bit leaves the bit set.

7 Fronthaul
===========

fho_data carries fhi_data after exactly two clk_fh register stages: a value
present at rising edge k of clk_fh appears on fho_data after edge k + 1. The
bus has no other function.

8 Scan
======

There are 12 chains, each within one clock domain: 8 on clk_core, 2 on
clk_fh and 1 each on clk_smp and clk_apb. In shift mode (scan_en high) every
clock runs at 100 MHz. Synchronizer flops are not in any chain.

9 Requests that meet
====================

Where two requests can meet on one register, memory or handshake, the outcome
is given in this section. Where the order is free, either outcome can be
seen, and a test must accept both.

9.1 Coefficients
----------------

The outcomes for the coefficient registers are given in the following table.

==============================================  =======================================
Case                                            Outcome
==============================================  =======================================
APB write to a coefficient while REFIT_EN is    pslverr, nothing changes
set or a refit is busy
APB write to a coefficient otherwise            applied alone at the next slot
                                                boundary of its kind, and the transfer
                                                completes once it is applied. Every
                                                entry taken at the input ports after
                                                the completion uses the new word.
                                                While the stream runs with every clock
                                                at its period, every entry taken more
                                                than 24 entries before the setup phase
                                                uses the old one
Engine swap against an APB coefficient write    never met, because a write is refused
                                                while a refit can run, and APB
                                                transfers are serial
Coefficient read against a swap                 each word is read whole, from before
                                                or after the swap, and a word read new
                                                never reads old again. The order
                                                between words is free
Coefficient read during a refit                 the coefficients in use, never a word
                                                that the refit is writing
==============================================  =======================================

A swap cause is raised after its coefficients are in use. Once MODEL_SWAP or
FILTER_SWAP can be read in IRQ_STATUS, every coefficient word reads the new
value, and REFIT_COUNT and UPDATE_COUNT already hold the values of that
refit.

9.2 Control registers
---------------------

A write of a core register takes effect in the core at one clk_core cycle
between its setup phase and its completion. The outcomes for writes that meet
the work that uses the register are given in the following table.

==============================================  =======================================
Case                                            Outcome
==============================================  =======================================
DELAY, NCO_FREQ or CTRL.CANCEL_EN written       every entry taken at the input ports
while the stream runs, with every clock at its  after the completion uses the new
period                                          value, and every entry taken more than
                                                24 entries before the setup phase uses
                                                the old one. In between the order is
                                                free. For NCO_FREQ, entry n uses the
                                                value that forms phi[n + 1]
CTRL.REFIT_EN cleared while a refit is busy     the refit finishes, swap included, and
                                                no other starts
CTRL.REFIT_EN cleared and set again while a     the refits go on as if REFIT_EN had
refit is busy                                   stayed set, so in mode 0 or 3 the next
                                                refit is of the other kind
CTRL.REFIT_EN set while no refit is busy        a refit starts at once, and in mode 0
                                                or 3 it is a model refit
CTRL.REFIT_MODE written while a refit is busy   the refit keeps its kind, and the new
                                                mode chooses the next one
LAMBDA_SHIFT or ENERGY_MIN written while a      taken once for each refit, when its
refit is busy                                   block is full. A write that meets that
                                                cycle is used by this refit or by the
                                                next, and which of the two is free
DELTA written while a refit is busy             used by the next reload. A write that
                                                meets a reload can leave diagonal
                                                entries with the old and the new
                                                value, so DELTA should be written only
                                                while REFIT_EN is clear and no refit is
                                                busy
OUT_LEVEL written while the output runs         no effect until the next wait for the
                                                start level, which uses the old or the
                                                new level whole, never a mix
==============================================  =======================================

9.3 Interrupt causes
--------------------

The outcomes for the interrupt registers are given in the following table.

==============================================  =======================================
Case                                            Outcome
==============================================  =======================================
Clearing a cause in the clk_apb cycle in which  the cause stays set
its event arrives
Two events of one cause before the first is     one cause bit, with no count of events
cleared
Events of the core and the clk_smp domain on    both causes are set
one clk_apb edge
IRQ_ENABLE or IRQ_STATUS written                irq follows at the clk_apb edge that
                                                completes the write
==============================================  =======================================

RXC_CLIP has a transfer of its own from clk_core to clk_apb. It sets bit 8
at most 100 ns after the canceller writes the clipped entry, and irq follows
on the next clk_apb edge. The canceller writes an entry after it is taken at
the input ports and before it appears on rxc. Its order against the other
core causes is free within the bound of each. It meets the other requests as
in the following table.

==============================================  =======================================
Case                                            Outcome
==============================================  =======================================
A run of clipped entries, one every slot of     one RXC_CLIP, set once, and the run
four clk_core cycles                            sets it again after a clear
A clip in the clk_apb cycle of a write of 1     the bit is set after the write
to bit 8, or later
A clip up to 100 ns before that write           the bit is cleared or left set, and
                                                which one is free
A clip more than 100 ns before that write       the bit is cleared by the write
A clip while rst_apb_n is asserted              delivered after the release. A read
                                                with its setup on clk_apb edge 4 after
                                                the release, or later, returns bit 8
                                                set, and an earlier one returns it
                                                clear
A clip while the core is in reset               none can occur, because the canceller
                                                writes no entry
A clip pending or in flight when rst_core_n     a pending clip is lost. One in flight
is asserted                                     is delivered or lost, and which one is
                                                free
The first clip after rst_core_n is released     the bit is set. A clip needs CANCEL_EN
                                                written 1 and a nonzero estimate, from
                                                written coefficients or a refit
rst_smp_n asserted during a run of clipped      entries already in the datapath can
entries                                         still raise RXC_CLIP. After the stream
                                                restart no entry clips until the
                                                estimate hold ends
Entries whose difference would saturate while   no clip, so the bit stays as it was,
the estimate is held or CANCEL_EN is 0          while the same entries clip once they
                                                are subtracted
==============================================  =======================================

9.4 Sample FIFOs
----------------

While clk_core is slow or stopped, the writer of the input FIFO can see it
full while the reader still sees it empty, because each side sees the other's
pointer through a synchronizer. The writer then drops the entry and raises
IN_OVERFLOW, and the reader takes nothing until the write pointer reaches it.
It then takes the stored entries in order. No entry is taken twice, and a
dropped entry is given no number, produces no output and leaves the delay
line and the NCO unchanged. In steady traffic at the rated clocks, at least
six more entries are taken after clk_core stops before one is dropped.

The output FIFO behaves in the same way while clk_smp is slow or stopped,
with OUT_OVERFLOW on the clk_core side and OUT_UNDERFLOW on the clk_smp
side. The two causes can be raised in consecutive cycles.

After clk_core has been slow or stopped, the latency of section 2.2 is
constant again but can be longer, by up to what the two FIFOs hold, until
the next wait for the start level or a stream restart, and OUT_OVERFLOW can
drop entries.

9.5 Capture and refits
----------------------

The outcomes for the capture banks and the refit sequence are given in the
following table.

==============================================  =======================================
Case                                            Outcome
==============================================  =======================================
Capture against engine reads                    never on one bank set, because the
                                                engine reads only a full set and
                                                capture never writes one
Refit start while a block fills                 never met, because a refit asks for
                                                its block only when it starts, after
                                                the previous refit has ended. A block
                                                once started is finished, even when
                                                REFIT_EN is cleared
Stream restart while a block fills              the block is discarded and the refit
                                                abandoned without a swap or reload
                                                cause. With REFIT_EN set, the next
                                                refit is a model refit on a new block
Stream restart while a block is processed       the refit is abandoned, no
                                                coefficient is written, and the matrix
                                                of its kind is marked for reload
Stream restart at the end of a refit            the refit is abandoned and its swap
                                                dropped, or the swap is made first
                                                and raises its cause, and which one
                                                is free
==============================================  =======================================

Whichever way a restart meets a refit, the coefficients never change without
a swap cause, REFIT_COUNT counts exactly the swap causes, and the estimate is
held from the restart until a model swap that follows it. A swap requested by
the engine before the restart is therefore dropped, however close the two
come.
