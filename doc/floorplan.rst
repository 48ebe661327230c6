==========================================
Floorplan, Power Grid and Clock Tree
==========================================

The block is a rectangle of 249.858 x 178.470 um with the long side east-west,
because the radio unit places its eight copies in a row. The seven macros
stand in a band along the north edge, the real-time datapath fills the south
half from west to east, and the fronthaul bus crosses the macro band on M6.
Signals route on M2 to M7, and M8 and M9 carry only the power mesh. Every
figure below is produced by the scripts in flow/, which find each object by
query, so the layout follows the core size if it changes.

1 Outline
=========

The core is sized from the first synthesis at the specified starting
utilization of 52%, with the aspect ratio of 1.4:1. The derivation is given in
the following table. Cell areas are the floorplan step's, after synthesis and
before the scan flops and placement buffers are added.

======================================  ==============
Quantity                                Value
======================================  ==============
Standard cells after synthesis          17,022 um2
Macros (LEF outlines)                   5,080 um2
Instances                               22,102 um2
Core area at 52%                        42,504 um2
Core height, sqrt(area / 1.4)           174.24 um
Core, rounded to 645 rows and           243.702 x
4513 sites                              174.150 um
Utilization of the rounded core         52.1%
Die, core plus 3.078 um (east, west)    249.858 x
and 2.160 um (north, south)             178.470 um
======================================  ==============

Later RTL changes moved the starting utilization to 52.3%, within the 2%
that the floorplan check allows. The margins between die and core hold the
pins. The east and west margins are
wider so that the die itself keeps the ratio of 1.400:1. Scan flops add about
1,100 um2 after the floorplan step, and placement buffers bring the
utilization to 57%.

2 Macros
========

Each kit macro has all of its pins on its west edge on M4, so it stands
unrotated (R0, pins west) or mirrored about the y axis (MY, pins east) and is
never turned. Its position follows from the data flow, and its keep-outs are
derived from two rules: a halo of 2 um in which no row is made, and a pin
channel of at least 10 um in front of the pin edge for the registers and the
hold buffers at the macro pins. The placement is listed in the following
table, with positions of the lower-left corner from the lower-left corner of
the core.

========================  ====================  ======  ===============  ===========================
Role                      Master                Orient  Position (um)    Reason
========================  ====================  ======  ===============  ===========================
Basis history, set 0      fakeram_256x128       MY      20.00, 90.14     north edge, pins east into
                                                                         the basis channel
Basis history, set 1      fakeram_256x128       R0      56.72, 90.14     north edge, pins west into
                                                                         the basis channel
Model matrix              fakeregfile_128x64    MY      77.44, 140.54    north edge, pins east into
                                                                         the engine
Filter matrix             fakeregfile_64x64     R0      186.62, 146.11   north edge, pins west into
                                                                         the engine
Output and receive, set   fakeram_256x64        R0      206.98, 132.14   north edge, pins west
0                                                                        towards engine and capture
Output and receive, set   fakeram_256x64        R0      206.98, 86.11    below set 0, with a 4 um
1                                                                        channel
Delay line                fakeram7_256x32       MY      20.00, 0.00      south-west corner, pins
                                                                         east towards the NCO
========================  ====================  ======  ===============  ===========================

The margins behind these positions are given in the following table.

========================================  ========  ==========================================
Margin                                    Size      Reason
========================================  ========  ==========================================
West and east edge columns                20 um     fronthaul stage registers, port registers
                                                    of the sample FIFO, taps beside the macros
Basis channel                             20 um     one write register shared by both banks
                                                    and the read registers of both
Basis set 1 to model matrix               4 um      backs of both macros, no pins
Filter matrix to output banks             12 um     pin channel of the output banks
Output bank set 0 to set 1                4 um      both halos; with the banks abutted the
                                                    router left an M4 spacing marker at the
                                                    lower bank's top pin (runs 004 to 007)
Engine, model to filter matrix            100.8 um  multiply-accumulate unit, vectors and
                                                    control of the engine
Delay line to west edge                   20 um     at least 14 um, so that the rows beside
                                                    it keep their taps
Halo of every macro                       2 um      no rows, so no cell touches a macro
========================================  ========  ==========================================

Macro tops stand up to 0.048 um below the north core edge, because their y is
a multiple of the M4 pitch so that every pin lands on an M4 track.

3 Pins
======

Pins are placed by interface, on M6 on the west and east edges and on M5 on
the north and south edges. The ranges follow the placed macros, so no
north pin stands above a macro. The sides are listed in the following table.

==================================  =====  ===========================================
Ports                               Edge   Range
==================================  =====  ===========================================
fhi_data                            west   macro band, in four ordered groups of 66
                                           bits, bit 0 lowest
clk_fh, rst_fh_n                    west   8 um below the macro band
txref_i, txref_q, txref_valid       west   south half, below the macro band
fho_data                            east   macro band, in the same order as fhi_data
clk_smp, rst_smp_n                  south  west column
rx_i, rx_q, rx_valid                south  from 4 to 60 um east of the delay line
rxc_i, rxc_q, rxc_valid             south  from 80 to 10 um short of the east edge
apb_*, irq, clk_core, rst_core_n,   north  over the engine, between the two matrices
clk_apb, rst_apb_n
scan_en, scan_in, scan_out          north  west column
==================================  =====  ===========================================

Both edges use the same layer and the same four ordered groups, so bit k of
fhi_data and bit k of fho_data stand within a few microns of the same height.
Each bit of the fronthaul bus then runs nearly straight across the block on
M6, the horizontal layer above the macros, from its stage-one register in the
west column to its stage-two register in the east column.

4 Power grid
============

The grid runs from the M1 and M2 rails to a mesh on M8 and M9. M5 and M6
straps cover the whole core, the macros included, and reach each macro's M4
supply bars through V4 vias. M7 straps of the width of the M6 straps join
M6 to the mesh, so that every V6 is one wide cut across both straps. The
layers are listed in the following table, with pitches per rail pair.

=====  ==========  ==========  ==========  ============================================
Layer  Direction   Width (um)  Pitch (um)  Connection
=====  ==========  ==========  ==========  ============================================
M1     horizontal  0.018       0.54        rails, to M2
M2     horizontal  0.018       0.54        rails, to M5 by stacks
M5     vertical    0.120       5.4         to M6, to macro M4 bars
M6     horizontal  0.288       5.4         to M5 and M7
M7     vertical    0.288       5.4         to M6 and M8
M8     horizontal  1.700       5.4         to M7 and M9
M9     vertical    2.000       6.25        block pins
=====  ==========  ==========  ==========  ============================================

An earlier grid joined M8 to M5 through via stacks and left M7 free. Each
stack then left an M6 landing as tall as the M8 strap, which breaks the M6
width rule, and thin M7 pads that break the V7 enclosure rule (383 markers
in run 004). The M7 straps take about a tenth of the M7 tracks, a layer that
global routing leaves almost empty. M8 and M9 carry no signals, so they are
dense: each rail has a strap every 5.4 um on M8 and every 6.25 um on M9.
The M8 straps stay below the 1.805 um width above which the technology asks
for two cuts, and the M9 straps are at the 2 um maximum width of the deck,
because the drop around a feed point falls with the width of the strap that
carries it. The cuts of V6, V7 and V8 are spread to pitches of 0.078, 0.078 and
0.114 um, because the default arrays break the spacing rules of the deck.

The two register files (model and filter matrix) draw 1.5 mW each over a
width of 8.36 um, which the core's M5 straps cross once or twice, so each M4
bar had one or two V4 cuts and the drop at the filter matrix was the block's
worst. Each register file therefore has a grid of its own, with M5 straps
every 0.54 um and M7 straps every 2.7 um per rail pair, joined to the core's
M6 and M8 straps. The signals that cross the register files use M6 and M7.

The rails are fed from M9 at points 50 um apart for each rail, the bump
pitch of the radio-unit top. The VDD points lie on the M9 straps nearest a
50 um grid that starts 12.5 um inside the south-west corner of the core,
and the VSS points on the same grid moved by 25 um in both directions, so
no part of the core is more than about 40 um from a point of either rail.
scripts/feed_points.tcl writes them into the sign-off configuration, and
make check (in CI) fails when the configuration differs from the points
that the script finds on the built grid.

5 Scan
======

Flip-flops are swapped to SDFH of the same drive and threshold after the
floorplan step, except both stages of every two-flop synchronizer and the
reset synchronizers, whose flops have an asynchronous reset. Synthesis
renames a second stage after the output it drives, so second stages are
found as the flops whose D is reached from a sync_stage1 output through at
most two gates (72 flops kept out in run 003). The
chains are stitched after the first global placement. The flops of each clock
are ordered along a serpentine of 10 um bands and cut into chains of equal
length, so every chain holds one clock domain and needs no lockup latch, and
the chains of one clock differ by one flop at most. SDFH has only an
inverting output, so the shifted data inverts at every flop. The chains of
release 1.0.1 (run 014) are listed in the following table. The flops of
cause RXC_CLIP are stitched with the others from release 1.2 on, and the
Integration Notes, section 7, give the chains of release 1.1, where the ECO
joined them one to a chain.

=======  ========  ======================
Chains   Clock     Flops per chain
=======  ========  ======================
0 to 7   clk_core  1906
8, 9     clk_fh    264
10       clk_smp   649
11       clk_apb   158
=======  ========  ======================

The order of every chain is written to the report scan_chains.rpt of the
placement step.

6 Clock tree
============

The tree is built from SLVT BUFx12 buffers with leaf clusters of at most 30
sinks, and clock nets are routed from M5 up. Clock wires are estimated on
M5, whose resistance of 19 ohm/um is far below the platform's clock default
of 51 ohm/um. Every clock gate is made an SLVT ICGx4 before the tree is
built, because the synthesized ICGx1 of the engine gate took 560 ps into the
root of its 5,900-sink tree.

The clk_core pin is placed on the north edge above the centre of the
registers (flow/pins.tcl), as far as the pin range between the two matrix
macros allows, and drives the tree root through an SLVT BUFx16f beside the
pin. With the pin at the east end of the range, the wire from the pin to
the root took about 100 ps of every register's insertion delay in a trial
build of the tree, and 115 ps with the pin moved but no buffer.

The tree builder is given every clock root and every gate output by name
(-clk_nets), so that it builds the gated trees first, hangs the gates on a
small tree of their own near the top of the root tree, and does not delay
the free registers to match the gated trees. In run 007 the gates hung at
the leaves of the root tree and the latest register arrived 419.5 ps after
the clock edge. A gate whose loads number more than 300 or spread beyond
50 um is split first into copies with the gate's own enable and test
enable, each at the centre of its share of the loads: the engine gate into
32 copies of about 185 registers, the capture gate into 9, and two of the
shadow-word gates into 2. With copies of up to 450 loads within 60 um, two
copies came out 22 and 24 ps late, which no trim can mend. After the
tree, flow/cts_gates.tcl evens out each gate against the mean of the free
registers. A gate whose registers lie more than 8 ps off that mean moves its
clock pin to the tree net within 40 um whose arrival brings them closest
without making them late, and a gate still early gets SLVT BUFx2 trims of
about 16 ps ahead of its clock pin. A trial that let gates take taps
further away loaded the upper tree nets with long wires and slowed every
free register by 17 to 35 ps. A macro clock pin behind the engine gate may
take a tap below any copy of the gate. The level budget of the tree is
given in Clocking and Resets, section 1.2.

The tree builder would put the macros on a tree of their own, so every macro
clock pin is taken off its net before the tree is built
(flow/cts_pre.tcl), and hung back after it by flow/cts_schedule.tcl. The
mean register arrival is taken while the pins are still off. A pin with an
offset has a clock gate of its own (Clocking and Resets, section 1.1), which
is placed beside the pin and whose input may go on any net of the main tree.
Every other pin gets an SLVT BUFx6f beside it, which moves in its place, so
that no tree net that clocks registers carries the 25 fF of a macro clock
pin. Each gate or buffer is then put on the tree net whose measured arrival,
plus a wire term fitted for that pin, brings the pin nearest its planned
arrival without passing it. The search runs up to eight rounds. Only a pin
that came out late, or early by more than ten trims, tries again, a move
that leaves a pin late is undone unless it was later before, a pin never
tries a tap twice, and the error of each prediction is carried into the
pin's next choice, since a far tap's wire delay grows faster than its
length. SLVT BUFx2 trims of about 16 ps each then take up the remaining
shortfall. Before this rule, a matrix read clock that had landed within
1 ps of plan in one round was moved again in later rounds and ended 23 ps
from plan in a trial. The earliest tap is the net of the clock port's
buffer, at about 30 ps. Registers on port paths that
lie more than 30 ps from the mean are moved in the same way, each behind an
SLVT BUFx6f of its own, so that no far tap drives a register's clock pin
straight. Arrivals are taken at the slow corner, midway between early and
late, as the mean is.

Before the pins are hung back, flow/cts_leaves.tcl puts the leaves of the
tree beside their registers. The tree builder leaves the buffers of a small
gated tree at its branch points, and in run 006 one of them lay 54 um from
the 26 registers that it drove, whose routed clock-pin slew reached 111 ps
at TT against the limit of 60 ps. Each tree buffer whose loads are mostly
registers and lie more than 30 um from it goes to the centre of its loads,
and a leaf whose loads still spread further is split in two along its longer
side, with a second buffer of the same cell, until each half lies within
30 um (down to single loads since run 008, where a leaf of six capture
registers spread over 150 um). A register left on an upper net, more than
30 um from its driver, gets a buffer of its own on that net. A leaf whose
loads lie on both sides of a macro is split at the macro whatever its
spread, since its wire must go round the macro: in run 018 such a leaf of
30 registers, across a 17 um capture bank, routed with five times the wire
capacitance of its neighbour, and its registers missed hold by 48 ps at
FF. Each split hangs one more buffer on the net that feeds the leaf, so a
feeding net whose loads are a third or more split buffers and spread more
than 50 um is split the same way: in run 018 the level-1 net of clk_fh fed
19 leaf buffers over 125 um and reached 459 ps of routed slew. A pin whose
tap lies more than 25 um away is fed through an SLVT BUFx12 beside the
tap, so that its long wire never loads a tree net: in run 008 two such
wires on one leaf net slowed the engine gate that the net also fed.
The planned offsets are kept in constraints/skew_plan.csv, which the clock
tree hook reads, and listed in the following table; runs/skew_schedule.csv
adds the routed offset of each pin and the paths that it serves. Every other macro clock pin is balanced with the registers
(offset 0).

==============================  ============  =============================================
Clock pin                       Offset (ps)   Paths served
==============================  ============  =============================================
rclk of both matrices           -100          matrix read data into the multiply-accumulate
                                              unit and the update subtraction
clk of both basis banks         -80           basis reads into the regressor logic
==============================  ============  =============================================

The targets of the tree are given in the following table.

==========================================  =============
Target                                      Value
==========================================  =============
Base insertion delay of clk_core at SS      at most 300 ps
Skew among registers without an offset      60 ps (working target), 80 ps (limit)
Routed offset against plan                  within 15 ps
==========================================  =============

Once the tree is built the constraints are read again, so that port budgets
count from the mean register arrival of the built tree, and timing is then
repaired at both corners and the placement legalized. The flow alone also
reads constraints/hold_margin.sdc, which repairs the hold of every input
port against a minimum input delay 25 ps below the sign-off budget: a path
from a port gets no reconvergence credit for the tree that it shares with
the reference register, and in run 006 the routed hold slack of scan_in[6]
came out 22 ps below the estimate at global route.

After detailed routing, flow/eco.tcl extracts the routed design and times
it at both corners against the flow's constraints, in sessions of its own
(check, clock, swap, repair), because a single session ran out of the
machine's 47 GB in a trial on the run 006 database.

- The clock phase splits a tree net whose loads are all tree buffers and
  whose loads' extracted arrivals spread by more than 40 ps, half of the
  register skew limit. The net is cut at the largest gap between its
  loads' arrivals, the late loads are grouped by place (20 um), and each
  group gets a buffer of the driver's cell at its centre, fed from the
  driver's own input, so that it stands at the same depth of the tree.
  The tree builder sizes nets from the placement's estimate of their
  wire: in run 020, clknet_5_14_0_clk_core_regs routed 191 um to nine leaf
  buffers, seven of which saw 164 to 198 ps of slew once extracted,
  against 58 to 68 ps in the estimate, and their registers reached
  360 ps. Every other tree net spread its loads by 33 ps or less. A split
  is routed and extracted again before the swaps.
- The swap phase changes only the threshold-voltage flavor of cells, which
  in this kit share footprint, pins and wiring, so no wire changes. A net
  with a pin within 2 ps of its slew limit gets the driver flavor that
  gives the least slew and, if that is not enough, loads in RVT (least
  input capacitance) wherever setup through the load keeps 20 ps. A path
  below the hold margin of 5 ps gets its fast cells one flavor slower,
  from the endpoint back, under the same setup floor.
- Hold still below 0 ps after the swaps is repaired by buffers: the phase
  takes out the fillers, inserts hold buffers and legalizes only the new
  and resized cells.
- A clock split or hold buffers are routed as a functional ECO is: the
  touched nets alone, with every other net held as fixed wiring
  (flow/eco_route.tcl), after each new cell has been moved until its pins
  have free M2 and no held M1 lies over it (flow/eco_access.tcl); the new
  wires are then laid into the database (flow/eco_splice.tcl). The
  detailed router started on the whole routed block reports 554 metal
  spacing markers on M1 and M2 before it has changed anything
  (runs/012_eco_route_trial.rst), because it reads the tapered clock pin
  stubs back at the double spacing of the clock rule
  (runs/015_eco_rxc_clip.rst, section 3).

In run 010 the swaps repaired both signal-slew misses of run 009 and
raised the flow's hold at the fast corner from -1.4 to +4.9 ps, with 48
cells swapped in about two minutes.
