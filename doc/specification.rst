==================================
Chilaw-TXNC Design Specification
==================================

Chilaw-TXNC (``txnc``) is the transmitter-noise canceller of one receive branch
in an FDD radio unit that has no receive-band duplexer stage. The radio unit
carries eight copies, one per antenna, placed in a row. Each copy rebuilds the
transmitter noise that leaks into its receiver from the predistorted transmit
baseband, and subtracts it from the receive stream.

The block is implemented flat in ASAP7 at 1.0625 GHz (941.17 ps) at the slow
corner (SS, 0.63 V, 100 C), with seven kit SRAM macros and about 50,000 placed
instances. There is one sign-off level, ``txnc``. The specification has six
parts: this overview, the Interface Specification (ports, registers,
arithmetic and resets), the Datapath section, the RLS Engine section, the
Clocking and Resets section, and the Floorplan section.

1 Function
==========

The datapath processes one entry per slot of four core cycles. An entry is one
transmit reference sample and one receive sample, taken together on a clk_smp
edge. The slot rate of 265.6 M slots per second exceeds the 245.76 MS/s
stream by 8.1%, so about one slot in thirteen finds no entry and carries a
bubble.

The NCO rotates the aligned reference by the duplex offset before the basis
generator. Because the magnitude is unchanged by a rotation, this is the same
as shifting the model output, and the constant phase of each memory tap is
absorbed in its coefficient. The model, the filter and both refits therefore
work in the receive band, and the engine needs no NCO of its own.

The units are listed in the following table in the order that an entry passes
through them.

==============  ===============  =============================================  ===================
Unit            RTL module       Work per slot                                  Memories
==============  ===============  =============================================  ===================
Sample input    txnc_smp_in      FIFO from clk_smp, one entry per clk_smp edge  none
Delay line      txnc_delay       write one reference, read the delayed one      256x32
NCO             txnc_nco         rotate the reference by the duplex offset      none
Basis           txnc_basis       form x, x abs(x)^2 and x abs(x)^4              none
Model           txnc_model       3 MEM_DEPTH complex products over the terms    none
Filter          txnc_fir         8-tap complex filter on the model output       none
Canceller       txnc_cancel      subtract the estimate, saturate to 16 bits,    none
                                 flag a clipped entry
Capture         txnc_capture     write 256-entry blocks to the free bank set    2 x 256x128,
                                                                                2 x 256x64
RLS engine      txnc_rls         refit the model and the filter in turn         128x64, 64x64
Sample output   txnc_smp_out     FIFO of cleaned samples to clk_smp             none
Control         txnc_apb,        registers, status, interrupt, readback         none
                txnc_core_regs
Fronthaul       txnc_fh          264-bit pass-through, two clk_fh stages        none
==============  ===============  =============================================  ===================

Every entry that the canceller saturates raises interrupt cause 8,
RXC_CLIP, so that the receive gain control of the radio unit can back off.
Release 1.1 added this cause by a functional ECO on the routed block of
release 1.0.1. From release 1.2 it is part of the RTL and is built from
synthesis with the rest of the block.

MEM_DEPTH is the sizing parameter. It is 4 in this build, and 3 to 5 are
allowed. It sets the model's 3 MEM_DEPTH coefficients, the length of the
engine's model regressor and the used part of the 128x64 macro (45, 78 or
120 words). The filter has 8 taps, so its matrix uses 36 of the 64 words of
its macro.

2 Memories
==========

All seven macros are ASAP7 kit macros, each behind a wrapper of its own. Their
pins lie on the west edge on M4, so a macro is placed unrotated (pins west) or
mirrored about the Y axis (pins east) and is never turned by 90 degrees. The
kit Liberty is typical only, so sign-off derates each macro by 10% at every
corner, and the read time of 218 ps becomes 240 ps. The macros are listed in
the following table.

========================  ====================  ============  ================================  ==========
Role                      Kit master            Size (um)     Word                              Power (mW)
========================  ====================  ============  ================================  ==========
Delay line                fakeram7_256x32       8.36 x 42.0   reference I and Q, 16 bits each   1.2
Basis history A and B     fakeram_256x128       16.72 x 84.0  b1, b3, b5 of one entry           3.0 each
Output and receive A, B   fakeram_256x64        16.72 x 42.0  model output y and receive d      2.0 each
Model matrix              fakeregfile_128x64    8.36 x 33.6   one upper-triangle entry          1.5
Filter matrix             fakeregfile_64x64     8.36 x 28.0   one upper-triangle entry          1.5
========================  ====================  ============  ================================  ==========

The macro area is 5,080 um2 and the macro power 14.2 mW. The kit's Verilog
models cannot be used. The fakeregfile models have the wrong ports, and the
fakeram models OR new data into the word and drive X while ce_in is low. The
project has its own model of each of the five masters, on the kit pins, with
plain overwrite. The design registers read data in the cycle after the read
and never relies on a macro holding its output.

3 Clocks and modes
==================

The clocks are listed in the following table. All four are asynchronous to
each other. Setup uncertainty is 3% of the period and hold uncertainty 8 ps.

=========  =============  ===========  ===============  =============  ===========
Clock      Source         Period (ps)  Setup unc. (ps)  Hold (ps)      Shift (ps)
=========  =============  ===========  ===============  =============  ===========
clk_core   DSP PLL        941.17       28.24            8              10000
clk_smp    converter PLL  4069.01      122.08           8              10000
clk_fh     fronthaul PLL  2560         76.8             8              10000
clk_apb    system         10000        300              8              10000
=========  =============  ===========  ===============  =============  ===========

There are two modes, ``func`` and ``shift``. In ``func`` the port scan_en is
held at 0 by case analysis, and in ``shift`` it is held at 1 with every clock
at 100 MHz and 300 ps of setup uncertainty. Both modes carry 5% early and late
derates on cells and nets. Crossings are bounded by set_max_delay
-ignore_clock_latency with set_false_path -hold, and never by clock groups.
The crossings, resets and synchronizers are described in the Clocking and
Resets section.

4 Timing plan
=============

4.1 Stage budget
----------------

The stage budget at the slow corner is derived in the following table for a
flop-to-flop path on clk_core.

===============================================  ==========
Item                                             ps
===============================================  ==========
Period                                           941
Setup uncertainty (3%)                           -28
Clock-to-output and setup of the flops           -110
5% late derate on about 800 ps of path           -40
Skew among unscheduled flops (working target)    -15
Left for logic and wire                          about 750
===============================================  ==========

Every multiplier is pipelined over two stages (16-bit operands) or three
(32-bit operands). The slot schedule lets each unit share its multipliers
over the four cycles of a slot.

4.2 Scheduled clock offsets
---------------------------

The hard paths are the macro reads. A read of the inverse-correlation macros
or of the basis banks leaves about 500 ps after the derated 240 ps access.
These paths get a scheduled clock offset rather than another stage. The
planned offsets are listed in the following table. The routed values are
kept in the skew schedule, which the run records replace as they come.

====================================  =============  ==========================================
Clock pin                             Offset (ps)    Paths served
====================================  =============  ==========================================
rclk of both matrix macros            -100           read data into the multiply-accumulate
                                                     unit and the update subtraction
clk of both basis banks               -80            basis reads into the regressor logic
====================================  =============  ==========================================

Every other register and macro pin stays in a balanced tree. No late offset is
planned, because write data is launched from registers beside the macro pins.
The base insertion delay of clk_core at the slow corner is held at or below
300 ps, which leaves 50 ps of the 350 ps limit for a late offset if a path
report calls for one. Skew among registers without an offset has a working
target of 60 ps against the 80 ps limit. Offsets stay within 150 ps either way,
and each routed offset must lie within 15 ps of its plan.

An early macro clock costs no hold, since macro read data reaches its capture
flops with about 140 ps of margin at the fast corner. Hold is paid for the
50 ps hold time of every macro input. Hold buffers stay under 8% of the
standard-cell area and SLVT cells under 35% of the instances. RVT is the first
threshold for flops and clock buffers.

4.3 Port budgets
----------------

Every port is registered at the boundary with no logic ahead of the first flop.
Budgets count from the mean clock arrival at the port registers. The budgets
are listed in the following table.

==========================  ======  =========  ============================
Interface                   Edge    Clock      Budget (ps)
==========================  ======  =========  ============================
Transmit reference          west    clk_smp    input 1830
Fronthaul in                west    clk_fh     input 1280
Fronthaul out               east    clk_fh     output 1280
Receive in                  south   clk_smp    input 1630
Cleaned receive out         south   clk_smp    output 1830
APB and interrupt           north   clk_apb    input 5000, output 5000
==========================  ======  =========  ============================

Minimum input and output delays are 0 ps. Each port is driven by a
BUFx2_ASAP7_75t_R and loads 10 fF.

5 Size
======

Every complex product uses three real multipliers. The model needs
ceil(3 MEM_DEPTH / 4) lanes (3 at MEM_DEPTH 4), the filter 2 and the engine 1.
The first estimate by unit is given in the following table. The counts of the
first synthesis, and the choice of MEM_DEPTH that follows from them, are kept
in the run records.

====================================================  ===============
Unit                                                  Cells (estimate)
====================================================  ===============
Sample FIFOs, delay line control                      1,500
NCO, sine table and rotation                          3,500
Basis generator                                       2,500
Model, three lanes, coefficients and history          9,000
Filter and canceller                                  5,000
Capture                                               1,500
RLS engine                                            12,300
Control and readback                                  3,000
Fronthaul                                             1,300
Synthesized total                                     39,600
Placed, with scan, tree and repair (15% to 25%)       46,000 to 50,000
====================================================  ===============

The first synthesis gave 133,575 cells at MEM_DEPTH 4, 3.4 times the
estimate, because a pipelined multiplier maps to about 6 to 7 ASAP7 cells per
partial-product bit rather than 1.5. Depth 3 gave 127,993 and depth 5
147,708, so no depth comes near the planned 50,000 placed instances. The
planned size is therefore corrected to about 150,000 placed instances, the
function is kept, and MEM_DEPTH stays at 4. The run records give the counts
by unit.

The core is sized from the first synthesis at 52% utilization with a 1.4:1
aspect ratio, the long side east-west. The first estimate of 8,500 um2 of cells
and 5,080 um2 of macros gives (8,500 + 5,080) / 0.52 = 26,100 um2, which is a
core of about 191 x 137 um. The Floorplan section gives the final outline.

6 Test
======

Each scan chain holds flops of one clock domain only, so no lock-up latches
are needed, and no chain ends on the first stage of a synchronizer.
Synchronizer flops stay out of the chains. There are 12 chains: 8 on clk_core,
2 on clk_fh and 1 each on clk_smp and clk_apb. The scan ports are in the RTL,
with scan_out tied low until the flow stitches the chains. Flops are swapped
to SDFH scan flops and stitched by location in the flow.

7 Sign-off
==========

The level ``txnc`` is judged by the installed ``signoff`` command with the
configuration in the signoff folder, which includes the specification's
locked limits. The mode names, the clock names and the port prefixes above
are used by those limits. The throughput figure ``msps`` is printed by the
testbench's capacity run, in which clk_smp runs at exactly a quarter of
clk_core, and must reach 265.6 MS/s. The project's own scripts measure
utilization, clock skew and insertion delay, the offsets against the
schedule, the hold-buffer area and the SLVT share.
