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

![Routed layout of run 007: M2 to M4 wiring, macros dark (scripts/layout_picture.py)](runs/routed.png)

**Status: not signed off.** Run 007 (RTL d74b23c, flow ee13972) is routed
to GDS and went through one full sign-off run: setup and hold are met in both
modes at SS, TT and FF (setup +16.5 ps at SS, hold +2.1 ps at FF), clock-pin
slew, IR drop, power, layout rules, LVS, the power grid, the electrical
limits and the netlist checks pass. Open are one M4 router marker at a macro
pin, a register-by-register mismatch that the rtl check reports in two
register groups (not yet investigated), and the project's own clock targets
for insertion delay (419.5 ps against 350 ps) and skew (80.9 ps against 80
ps).

## Targets and results

Each figure names the commit and the run that produced it. Runs 003, 005,
006 and 007 have the fixed RTL (commit d74b23c): run 003 stops at placement,
run 005 at the clock tree, and runs 006 (flow 9481f67) and 007 (flow ee13972,
run 006's placement) go through routing and `signoff run`. Run 004 has the
trial RTL (commit 3a9e2a5).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Clock, placed | clk_core 941.17 ps at SS, 0.63 V, 100 C | setup WNS +63.3 ps, TNS 0 (ideal clocks) | d74b23c, run 003 |
| Clock, after the tree | setup and hold met after repair | setup -127.3 ps (130 endpoints), hold -33.4 ps at a macro pin; -716.7 ps at global route, behind late macro clocks | d74b23c, run 005 |
| Clock, routed | no setup or hold violation, both modes, SS to FF | setup +16.5 ps at SS; hold +2.1 ps at FF, +26.4 ps at SS | ee13972, run 007 |
| Throughput | at least 265.6 MS/s (`bench_msps`) | 265.62 MS/s | e3643ba, `signoff run --only bench` |
| Testbench | every run passes, under 40 s | 12 runs, 18 of 18 items, 16.6 s of simulation | e3643ba, `signoff run --only bench` |
| Gate-level runs | the bench on the synthesized and final netlists | 24 of 24 (`signoff run --only gatesim,equiv,structure,crossings,rtl` with the new pending list) | ee13972, run 007 |
| Coverage | 90% of lines and branches | 99.9% and 99.9% | e3643ba, `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | e3643ba, `signoff run --only mutants` |
| Size | about 50,000 placed instances (plan); at most 1.5 times 100,000 synthesized cells (limit) | 130,573 synthesized cells, 132,654 placed instances | d74b23c, run 003 |
| Outline | 1.4:1, long side east-west, 52% start utilization | core 243.7 x 174.15 um (1.400:1), 52.3% at the start, 54.6% placed | d74b23c, run 003 |
| SLVT share | at most 35% of instances | 24.63% routed | ee13972, run 007 |
| clk_core insertion delay | at most 350 ps with offsets | 419.5 ps routed, mean 337.5 ps (miss) | ee13972, run 007 |
| clk_core skew | 80 ps without offsets | 80.9 ps routed (miss by 0.9 ps); 65.3 ps after the tree | ee13972, run 007 |
| Skew schedule | offsets within 15 ps of plan | 4 of 4 within 11.2 ps routed (runs/skew_schedule.csv) | ee13972, run 007 |
| Hold buffers | under 8% of standard-cell area | 1.68% routed (4,285 buffers) | ee13972, run 007 |
| Routing | M1 to M7, no router marker | 1 M4 spacing marker at a macro pin | ee13972, run 007 |
| Layout rules | clean deck | pass | ee13972, run 007 |
| LVS | layout matches netlist | pass | ee13972, run 007 |
| Clock-pin slew | at most 60 ps at TT | 39.6 ps, 0 of 16,675 pins over | ee13972, run 007 |
| Static IR drop | within 3% per rail, feed points 50 um apart on M9 | 2.79% VDD, 2.31% VSS | ee13972, run 007 |
| Power | on the workload, typical corner | 97.56 mW | ee13972, run 007 |
| Scan | 12 chains, shift simulation passes | pass on the routed netlist (16,595 flops) | ee13972, run 007 |
| Four-state check | no control output unknown after reset | pass on the routed netlist | ee13972, run 007 |

## Closed and open

Closed:

- Specification, interface, design review record and test plan (doc/).
- Full-size RTL at MEM_DEPTH 4 with all seven macros, bit-exact against the
  Python models of the datapath and the RLS engine. The engine is
  re-pipelined and the whole design meets clk_core after placement
  (run 003).
- Self-checking testbench with coverage and mutants above their bars.
- Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  project's floorplan, macro, pin, power-grid, scan, clock-tree and routing
  scripts.
- The project's checks of the routed design (scripts/check_routed.tcl), the
  scan shift simulation and the four-state check on the netlist, each seen
  to fail on a spoiled input.
- Setup at every corner, layout rules, LVS, the power grid and the
  electrical limits on the routed re-pipelined design (run 006), and the
  first recorded sign-off figures (runs/signoff.csv).

RTL freeze is declared at commit d74b23c. Later RTL changes need a reason
from a report, a review or a failing test, recorded in runs/.

Also closed in run 007: setup and hold in both modes at every corner,
clock-pin slew, IR drop, power, parasitics and the netlist checks (gatesim,
equiv, structure, crossings), and the skew schedule within 15 ps of plan.

Open (signoff/pending lists each with its figure):

- The recorded sign-off run of run 007 ended in `SIGNOFF FAIL`. Besides the
  two open rows below, nine checks failed only on pending rows written for
  run 006 under which nothing failed; those rows are removed. A rerun of
  gatesim, structure, equiv and crossings with the new list passed (rtl
  stays open); the whole run was not repeated.
- rtl: 864 of 17,266 registers' next states differ from the RTL, all in
  u_rls.u_vectors.g_i[1], and the delay-line registers u_datapath.stage_d_*
  find no partner, while equiv and gatesim pass on the same netlist. Not yet
  investigated.
- One M4 spacing marker stays at the pin rdata[64] of an output bank.
- The clk_core insertion delay is 419.5 ps against 350 ps, and the skew
  80.9 ps against 80 ps (routed, run 007). The clock gates hang at the
  leaves of a three-level tree.
- The hold ECO (flow/eco.tcl) only reports by default: its repair worked,
  but its detailed route ran whole-die passes and was stopped in run 007,
  so the routed ECO path has no complete run.
- `make ci` took 38 minutes in a fresh clone at THREADS=6 (commit 2316a4e),
  against the 20 minutes that CI aims at, because the flow places the whole
  block.
- The size is 2.6 times the plan's 50,000 instances; the planned size was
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
| tests/cases/ | test inputs written here (refit cases, spoiled floorplan, spoiled routed design, broken scan chains) |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform where it lies, Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, and GNU
make. Detailed routing of the whole block needs about 43 GB of memory (run 007: 43.0 GB at 6 threads, 106 minutes).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses, then `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants` and `--only coverage`, the four-state check, the flow through placement, the placed-design and floorplan checks (with the spoiled input that must fail), and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make gds` | the flow on to the clock tree, routing, the hold ECO check (flow/eco.tcl), the final report and GDS |
| `make signoff` | GDS, then `signoff run signoff/txnc.toml` and the project's routed checks, scan shift simulation and four-state check on the netlist |
| `make handoff` | GDS, LEF, Liberty of both corners, netlist, SPEF and SDC into build/handoff |

`build/` is a link made by hand to a folder under /var/cache, and is not
committed. Without it, `make` builds into a plain `build/` folder.
