# Chilaw-TXNC

Chilaw-TXNC (`txnc`) is the transmitter-noise canceller of one receive branch
of an FDD radio unit without a receive-band duplexer stage. From the
predistorted 16-bit I/Q transmit reference it rebuilds the transmitter noise
that leaks into the receiver (delay line, NCO shift by the duplex offset,
fifth-order memory polynomial, 8-tap adaptive complex filter) and subtracts it
from the 245.76 MS/s receive stream. An RLS engine refits the model and the
filter in turn on captured 256-sample blocks. Control and coefficient readback
use 32-bit APB, and a 264-bit fronthaul bus passes through from west to east.
The block is implemented flat in ASAP7 at 1.0625 GHz with seven kit SRAM
macros.

![Routed block of run 008: standard-cell area, the seven macros by role and the fronthaul pin bands (scripts/layout_picture.py)](runs/routed.png)

**Status: not signed off. Release 1.0 is the routed block of run 008.**
Run 008 (RTL f3972e7, flow 22fd9d0) was rebuilt from synthesis to GDS and
went through one full `signoff run signoff/txnc.toml --record`, which ended
in `SIGNOFF FAIL` with 27 checks passed and only clocks failed: two clk_core
port registers lie 67.3 ps after the mean against 47.1 ps, and 17 clock pins
have a slew up to 100.4 ps against 60 ps. Setup and hold are met in both
modes at SS, TT and FF (setup +17.6 ps at SS, hold +11.8 ps at FF), and rtl,
routing, layout rules, LVS, IR drop, power, the netlist checks, mutants and
coverage pass. The project's own routed check misses two clock targets: the
clk_core insertion delay is 360.4 ps against 350 ps, and the skew among
registers 84.3 ps against 80 ps (run 007: 419.5 and 80.9 ps). These four
misses stand in signoff/pending with their cause. The release run with
that list (commit c1af463) gave `SIGNOFF OPEN`: 28 checks passed, clocks
open, and the record check within its bars (runs/RELEASE_1.0.rst).

## Targets and results

Each figure names the commit and the run that produced it. Run 008 has the
RTL of commit f3972e7 and the flow of commit 22fd9d0; its record is
runs/008_closure.rst, and runs/README.rst lists every run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Clock, routed | no setup or hold violation, both modes, SS to FF | setup +17.6 ps at SS; hold +11.8 ps at FF, +50.2 ps at SS | 22fd9d0, run 008 |
| Throughput | at least 265.6 MS/s (`bench_msps`) | 265.62 MS/s | 22fd9d0, run 008 |
| Testbench | every run passes, under 40 s | 12 runs, 18 of 18 items | 22fd9d0, run 008 |
| Gate-level runs | the bench on the synthesized and final netlists | 24 of 24 | 22fd9d0, run 008 |
| Equivalence, RTL check | final netlist against the synthesized netlist and the RTL | equiv 6 of 6, rtl 7 of 7 (4 of 52,352 points on 20,000 random cycles) | 22fd9d0, run 008 |
| Coverage | 90% of lines and branches | 7 of 7 items | 22fd9d0, run 008 |
| Mutants | 85% of 30, 70% of 20 in control | 2 of 2 items | 22fd9d0, run 008 |
| Size | about 50,000 placed instances (plan); at most 1.5 times 100,000 synthesized cells (limit) | 130,887 synthesized cells, 135,262 instances routed | 22fd9d0, run 008 |
| Outline | 1.4:1, long side east-west, 52% start utilization; die 43,700 to 45,500 um2 | die 249.86 x 178.47 um (1.400:1, 44,592 um2), 52.0% at the start, 56.5% routed | 22fd9d0, run 008 |
| SLVT share | at most 35% of instances | 24.22% routed | 22fd9d0, run 008 |
| clk_core insertion delay | at most 350 ps with offsets | 360.4 ps routed (late arrival), mean 265.6 ps (miss) | 22fd9d0, run 008 |
| clk_core skew | 80 ps without offsets | 84.3 ps routed (miss); 49.5 ps after the tree | 22fd9d0, run 008 |
| Skew schedule | offsets within 15 ps of plan and 150 ps either way | 4 of 4 within 9.7 ps (runs/skew_schedule.csv) | 22fd9d0, run 008 |
| Hold buffers | under 8% of standard-cell area | 2.53% routed (6,561 buffers) | 22fd9d0, run 008 |
| Routing | M2 to M7, no router marker | 0 markers | 22fd9d0, run 008 |
| Layout rules | clean deck | pass (90 of 450 windows, as the command draws them) | 22fd9d0, run 008 |
| LVS | layout matches netlist | pass | 22fd9d0, run 008 |
| Clock-pin slew | at most 60 ps at TT | 100.4 ps, 17 of 16,675 pins over (miss) | 22fd9d0, run 008 |
| Port-register skew | clk_core port registers within 5% of the period of the mean | 67.3 ps at SS against 47.1 ps, 2 of 16 over (miss) | 22fd9d0, run 008 |
| Static IR drop | within 3% per rail, feed points 50 um apart on M9 | 2.82% VDD, 2.33% VSS | 22fd9d0, run 008 |
| Power | on the workload, typical corner | 102.2 mW | 22fd9d0, run 008 |
| Scan | 12 chains, shift simulation passes | pass on the routed netlist (16,595 flops, 12 chains) | 22fd9d0, run 008 |
| Four-state check | no control output unknown after reset | pass on the routed netlist | 22fd9d0, run 008 |
| CI time | about 20 minutes | 19 min 21 s in a fresh clone with an empty HOME | a5629cb tree with the CI change of 5554394 |

## Closed and open

Closed:

- Specification, interface (with the outcome of every pair of requests that
  can meet), design review record and test plan (doc/).
- Full-size RTL at MEM_DEPTH 4 with all seven macros, bit-exact against the
  Python models of the datapath and the RLS engine. RTL freeze was declared
  at commit d74b23c; the one change after it (f3972e7) mends a restart
  fault that a new bench search found (runs/008_bench_restart.txt).
- Self-checking testbench with coverage and mutants above their bars.
- Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  project's floorplan, macro, pin, power-grid, scan, clock-tree and routing
  scripts.
- The rtl check: synthesis keeps one RTL word to a flop name
  (runs/008_rtl_names.txt).
- The router marker of runs 004 to 007: the stacked output banks now have a
  4 um channel, and run 008 routed with no marker.
- Setup and hold in both modes at every corner, the sign-off checks listed
  in runs/008_signoff_summary.txt, the per-pin skew schedule, hold buffers
  and SLVT share.
- CI within about 20 minutes (the flow stops at global placement).

Open (signoff/pending lists each with its figure):

- clocks: two clk_core port registers 67.3 ps after the mean against
  47.1 ps, and 17 clock pins with a slew up to 100.4 ps against 60 ps at TT
  (run 007: 0 over); the slew misses were not yet traced to their nets.
- clk_core insertion delay 360.4 ps against 350 ps, and skew 84.3 ps
  against 80 ps, on the routed block of run 008. After the tree they were
  336.4 and 49.5 ps with placement estimates; routing widened the spread,
  most at the tree of one engine-gate copy that spans 44 ps of wire in one
  net (runs/008_closure.rst, section 3). Two attempts (runs 007 and 008)
  have been made; the next is to buffer that tree's levels and to drop the
  scheduled offsets, which no longer decide timing.
- The hold ECO (flow/eco.tcl) did not finish on the full block: its repair
  took 2 buffers, but its route stopped with DRT-1231 on an untouched scan
  enable net, and the second round was stopped after 10 minutes of its
  first pass. The block was finished from the database before the ECO,
  with the ECO's check only (TXNC_ECO_REPAIR=0). Sign-off hold at FF needs
  no repair (+11.8 ps).
- The hand-off models' early clock-to-output equals the late one, up to
  21 ps later than flat timing, so the top must time output hold flat
  (runs/008_handoff.rst); every other view passed its read-back check.
- Release 1.0 was not built from a clean clone: its figures come from the
  stages of run 008 run one by one in the working checkout at the commits
  named above (runs/RELEASE_1.0.rst).
- The size is 2.7 times the plan's 50,000 instances; the planned size was
  corrected with the function kept (run 001).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/mem/ holds the SRAM wrappers and the project's own models of the kit masters |
| tb/ | self-checking testbench (`txnc_tb`), the four-state check bench and the scan shift bench |
| model/ | bit-accurate Python models of the datapath and the RLS engine, and the generator of the refit test cases |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's own copy |
| flow/ | ORFS configuration and the project's Tcl hooks by stage |
| scripts/ | the project's own checks and the CI and sign-off sequences |
| signoff/ | sign-off configuration of the level `txnc`, the specification's locked limits and the pending list |
| doc/ | the specification (reStructuredText), interface, review record, integration notes and test plan |
| runs/ | run table, run records, sign-off excerpt, skew schedule and layout picture |
| tests/cases/ | test inputs written here (refit cases, spoiled floorplan, routed design, skew schedule, hand-off views and layout picture inputs, broken scan chains, blocked ECO pin access) |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform where it lies, Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, and GNU
make.

## Commands

The commands are listed in the following table, with their time and memory
on this machine (15 cores, 47 GB) in run 008.

| Command | What it does | Time, memory |
|---|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses, then `make ci` | 19 min, 9 GB |
| `make ci` | `signoff run --only lock,design,bench,mutants` and `--only coverage` and the four-state check beside the flow through global placement, then the placed-design and floorplan checks (with the spoiled input that must fail) and `signoff run --early` on the legalized global placement | as above |
| `make place` | synthesis, floorplan and placement into build/flow | 24 min at 8 threads, 2 GB |
| `make gds` | the clock tree, global and detailed routing, the hold ECO (flow/eco.tcl), the final report and GDS | clock tree 14 min, global route 16 min (8 threads); detailed route 100 min at 6 threads, 43.5 GB |
| `make signoff` | GDS, then `signoff run signoff/txnc.toml` and the project's routed checks, skew schedule, scan shift simulation and four-state check on the netlist | sign-off run 29 min at -j 12 |
| `make handoff` | GDS, LEF, a Liberty model per corner, netlist, SPEF, standalone SDC per mode and corner and the skew schedule into build/handoff, then their read-back check | 16.5 min at 2 threads |

`build/` is a link made by hand to a folder under /var/cache, and is not
committed. Without it, `make` builds into a plain `build/` folder.
