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

![Placed layout of run 003](runs/placed.png)

**Status: not signed off.** The re-pipelined RTL has been routed to GDS and
through one full sign-off run (run 006, commit 9481f67): setup is met at
every corner (+1.9 ps at SS after extraction), layout rules, LVS, the power
grid and the electrical limits pass, and the design is open on 6 ps of hold
on one scan input, the slew of the clock pins that the macro clock script
moved, and a naming fault of that script that kept the final netlist from
being read (fixed in the script, not yet in the routed database).

## Targets and results

Each figure names the commit and the run that produced it. Runs 003, 005
and 006 have the fixed RTL (commit d74b23c): run 003 stops at placement, run
005 at the clock tree, and run 006 goes through routing and `signoff run`
with the flow of commit 9481f67. Run 004 has the trial RTL (commit 3a9e2a5).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Clock, placed | clk_core 941.17 ps at SS, 0.63 V, 100 C | setup WNS +63.3 ps, TNS 0 (ideal clocks) | d74b23c, run 003 |
| Clock, after the tree | setup and hold met after repair | setup -127.3 ps (130 endpoints), hold -33.4 ps at a macro pin; -716.7 ps at global route, behind late macro clocks | d74b23c, run 005 |
| Clock, routed | no setup or hold violation, both modes, SS to FF | setup +1.9 ps at SS; hold -6.8 ps at SS, -5.9 ps at FF on scan_in[6], 2 endpoints | 9481f67, run 006 |
| Throughput | at least 265.6 MS/s (`bench_msps`) | 265.62 MS/s | e3643ba, `signoff run --only bench` |
| Testbench | every run passes, under 40 s | 12 runs, 18 of 18 items, 16.6 s of simulation | e3643ba, `signoff run --only bench` |
| Gate-level runs | the bench on the synthesized and final netlists | 24 of 24 | 3a9e2a5, run 004 |
| Coverage | 90% of lines and branches | 99.9% and 99.9% | e3643ba, `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | e3643ba, `signoff run --only mutants` |
| Size | about 50,000 placed instances (plan); at most 1.5 times 100,000 synthesized cells (limit) | 130,573 synthesized cells, 132,654 placed instances | d74b23c, run 003 |
| Outline | 1.4:1, long side east-west, 52% start utilization | core 243.7 x 174.15 um (1.400:1), 52.3% at the start, 54.6% placed | d74b23c, run 003 |
| SLVT share | at most 35% of instances | 24.8% after the tree | 9481f67, run 006 |
| clk_core insertion delay | at most 350 ps with offsets | 424.4 ps, mean 365.8 ps after the tree (placement estimate); not measured routed | 9481f67, run 006 |
| clk_core skew | 80 ps without offsets | 66.5 ps after the tree (placement estimate); not measured routed | 9481f67, run 006 |
| Skew schedule | offsets within 15 ps of plan | 4 of 4 within 9 ps after the tree (placement estimate); not measured routed | 9481f67, run 006 |
| Hold buffers | under 8% of standard-cell area | 1.29% after the tree, then 607 more at global route | 9481f67, run 006 |
| Routing | M1 to M7, no router marker | 1 M4 spacing marker at a macro pin | 9481f67, run 006 |
| Layout rules | clean deck | pass (90 of 450 windows) | 9481f67, run 006 |
| LVS | layout matches netlist | pass | 9481f67, run 006 |
| Static IR drop | within 3% per rail, feed points 50 um apart on M9 | not judged (netlist name clash); 5.58% and 4.32% with the old grid | 9481f67, run 006; 3a9e2a5, run 004 |
| Power | on the workload, typical corner | 112.1 mW (40.2 mW macros) | 3a9e2a5, run 004 |
| Scan | 12 chains, shift simulation passes | pass on the routed netlist | 3a9e2a5, run 004 |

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

Open (signoff/pending lists each with its figure):

- The routed database of run 006 names six clock trim cells like their nets,
  with a dot in the name, so that the final netlist did not read and gatesim,
  equiv, rtl, structure, crossings, power, ir and parasitics could not judge
  it. flow/cts_schedule.tcl is fixed; the database needs a rename and a new
  sign-off run.
- Hold misses by 6.8 ps at SS and 5.9 ps at FF on scan_in[6], and 55 clock
  pins exceed the 60 ps slew limit at TT, both at port registers that the
  macro clock script moved with trims.
- The clk_core insertion delay is 424 ps against 350 ps (run 006, after the
  tree). The routed tree, offsets and skew were not measured.
- One M4 spacing marker stays at the pin rdata[64] of an output bank.
- `make ci` took about 33 minutes in a fresh clone at THREADS=4 (commit
  d003b7d), against the 20 minutes that CI aims at, because the flow places
  the whole block.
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
make. Detailed routing of the whole block needs about 43 GB of memory (run 006: 42.3 GB at 6 threads).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses, then `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants` and `--only coverage`, the four-state check, the flow through placement, the placed-design and floorplan checks (with the spoiled input that must fail), and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make gds` | the flow on to the clock tree, routing, the final report and GDS |
| `make signoff` | GDS, then `signoff run signoff/txnc.toml` and the project's routed checks, scan shift simulation and four-state check on the netlist |
| `make handoff` | GDS, LEF, Liberty of both corners, netlist, SPEF and SDC into build/handoff |

`build/` is a link made by hand to a folder under /var/cache, and is not
committed. Without it, `make` builds into a plain `build/` folder.
