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

![Routed block of run 009: standard-cell area, the seven macros by role and the fronthaul pin bands (scripts/layout_picture.py)](runs/routed.png)

**Status: signed off (`SIGNOFF PASS`), but not released clean: the
release bars fail one check, rtl. Release 1.0 is the routed block of run
010, built from a clean clone.** Run 010 is run 009's routed database (RTL f3972e7,
flow 2d3afad) with its final stage built again by the flavor-swap ECO of
commit 21093e0, which repaired the signal slew of the two nets that run
009 missed without changing a wire. A full
`signoff run signoff/txnc.toml --record -j 12` on it gave `SIGNOFF PASS`
(27 checks passed, the rest not applicable, 31 min 41 s), and the release
run, `make signoff THREADS=12` in that clone, gave `SIGNOFF PASS` with 28 checks passed, the record check among them, and the project's five routed and netlist steps passed (35 min)
(runs/RELEASE_1.0.rst, tag v1.0). The release bars
(`signoff run signoff/txnc.toml --release`) were run too and fail one
check, rtl: 2199 of 17,505 registers' next states differ from the RTL and
163 RTL registers have no partner, where the two runs above passed rtl 7 of
7. The failing list comes from a third reading of the RTL that only the
release bars make (optimised by Yosys, 5,051 registers' names gone), so
the row is open with the reason 'tool:' (runs/RELEASE_1.0.rst, section
3). The hand-off views, with an early timing view per corner, pass their
read-back check (run 011, runs/011_handoff.rst). The clk_core tree meets the project's
clock targets on the routed block: insertion delay 304.7 ps (limit 350)
and skew 34.0 ps (limit 80).

## Targets and results

Each figure names the commit and the run that produced it. Run 009 has the
RTL of commit f3972e7 and the flow of commit 2d3afad, built in a clean
clone (runs/009_closure.rst). Run 010 is the same routed database with the
final stage of commit 21093e0, whose ECO swaps cell flavors; it changed no
wire and no instance count, so the figures of the tree, routing and size
are those of run 009, read again on run 010 where the table says so
(runs/010_eco.rst). runs/README.rst lists every run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Clock, routed | no setup or hold violation, both modes, SS to FF | setup +22.3 ps at SS; hold +11.9 ps at FF | 21093e0, run 010 |
| Throughput | at least 265.6 MS/s (`bench_msps`) | 265.625 MS/s | 21093e0, run 010 |
| Testbench | every run passes, under 40 s | 18 of 18 items | 21093e0, run 010 |
| Gate-level runs | the bench on the synthesized and final netlists | 24 of 24 | 21093e0, run 010 |
| Equivalence, RTL check | final netlist against the synthesized netlist and the RTL | equiv 6 of 6, rtl 7 of 7 | 21093e0, run 010 |
| Coverage | 90% of lines and branches | 7 of 7 items | 21093e0, run 010 |
| Mutants | 85% of 30, 70% of 20 in control | 2 of 2 items | 21093e0, run 010 |
| Size | about 50,000 placed instances (plan); at most 1.5 times 100,000 synthesized cells (limit) | 130,880 synthesized cells, 135,396 instances routed | 21093e0, run 010 |
| Outline | 1.4:1, long side east-west, 52% start utilization; die 43,700 to 45,500 um2 | die 249.86 x 178.47 um (1.400:1, 44,592 um2), 52.0% at the start, 56.6% routed | 21093e0, run 010 |
| SLVT share | at most 35% of instances | 24.48% routed (33,145 of 135,396) | 21093e0, run 010 |
| clk_core insertion delay | at most 350 ps with offsets | 304.7 ps routed (late arrival), mean 261.4 ps | 21093e0, run 010 |
| clk_core skew | 80 ps without offsets | 34.0 ps routed; 28.7 ps after the tree (run 009) | 21093e0, run 010 |
| Skew schedule | offsets within 15 ps of plan and 150 ps either way | 4 of 4 within 5.5 ps (runs/skew_schedule.csv) | 21093e0, run 010 |
| Hold buffers | under 8% of standard-cell area | 2.34% routed (6,084 buffers) | 21093e0, run 010 |
| Routing | M2 to M7, no router marker | 0 markers | 21093e0, run 010 |
| Layout rules | clean deck | pass (as the command draws its windows) | 21093e0, run 010 |
| LVS | layout matches netlist | pass | 21093e0, run 010 |
| Clock-pin slew | at most 60 ps at TT | pass (clocks 28 of 28) | 21093e0, run 010 |
| Port-register skew | clk_core port registers within 5% of the period of the mean | pass | 21093e0, run 010 |
| Signal slew | at most 320 ps | pass (electrical 13 of 13); run 009 had 332.2 ps at SS and 325.7 ps at FF, repaired by the ECO | 21093e0, run 010 |
| Static IR drop | within 3% per rail, feed points 50 um apart on M9 | 2.85% VDD, 2.35% VSS | 21093e0, run 010 |
| Power | on the workload, typical corner | 105.1 mW | 21093e0, run 010 |
| Scan | 12 chains, shift simulation passes | pass on the routed netlist | 21093e0, run 010 |
| Four-state check | no control output unknown after reset | pass on the routed netlist | 21093e0, run 010 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, standalone SDC; models within a few ps of flat timing | read-back check passes; 124 of 124 model figures within 0.01 ps of flat timing, with early views per corner | 0a5d62b, run 011 (views of run 010) |
| CI time | about 20 minutes | 23 min 32 s in a fresh clone with an empty HOME, alone on the machine, 6 of 6 steps (the flow step, synthesis to global placement, 21 min 19 s); 22 min 18 s at b302053, 19 min 21 s at 5554394 | add0caf, fresh-clone CI run |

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
- The clk_core tree: insertion delay, skew, skew schedule, clock-pin slew
  and port-register window, after three attempts (runs 007, 008 and 009;
  the causes of the last are in runs/009_closure.rst, section 1).
- The rtl check (runs/008_rtl_names.txt) and the router marker at the
  stacked output banks (no marker since run 008).
- Setup and hold in both modes at every corner, hold buffers and SLVT share.
- Signal slew: the two nets that run 009 missed were repaired on the routed
  database by flavor swaps, with no wire changed (runs/010_eco.rst).
- A full sign-off run with `SIGNOFF PASS` (run 010), and the release build
  from a clean clone (runs/RELEASE_1.0.rst).
- Hand-off views with an early view per corner, since write_timing_model
  writes the late clock-to-output alone; the read-back check passes
  (runs/011_handoff.rst).
- CI in about 20 minutes (the flow stops at global placement); the last
  fresh-clone run took 23 min 32 s.

Open (signoff/pending is empty):

- rtl under the release bars, reason 'tool:': `signoff run
  signoff/txnc.toml --release` failed it (4 of 6 items; 2199 of 17,505
  registers' next states differ, 2 macro clock inputs, 163 RTL and 83
  netlist registers without a partner), while the record run and `make
  signoff` passed rtl 7 of 7 on the same netlist and RTL. The release run
  alone read the RTL a third way (flattened, `synth -run coarse:fine`,
  `opt -full`, `rename -enumerate`); repeated in a scratch folder, that
  reading holds 16,141 registers against 17,623 read as written, and
  5,051 of the latter keep none of their names in it. Its findings are
  registers that the command could not pair in that reading and those they
  feed. Not in signoff/pending, since the command requires a row under
  which nothing fails to be removed and the check passes without the
  release bars; that check stands in for it (runs/RELEASE_1.0.rst,
  section 3). That run ended `SIGNOFF FAIL` with 27 checks passed and rtl
  failed (87 min 42 s).

Open outside the sign-off command:

- The ECO's buffer repair has still not completed on the full block. Its
  detailed route starts from 554 metal-spacing markers on M1 and M2 that
  the router reports on the routed block even with no change made (run
  012: 456 of them on clock nets, across the die; the block's own route
  and the sign-off deck show none), and its second pass leaves them all
  (runs/012_eco_route_trial.rst). The flow therefore keeps buffers for
  hold below 0 ps after the flavor swaps. In run 010 the swaps raised the
  flow's hold at FF from -1.4 to +4.9 ps, 0.1 ps short of the ECO's own
  5 ps margin, on a scan input path whose cells are all RVT; no buffer was
  added. Sign-off hold at FF is +11.9 ps.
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
on this machine (15 cores, 47 GB) in runs 009 and 010.

| Command | What it does | Time, memory |
|---|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses, then `make ci` | 22 min beside a sign-off run (b302053), 19 min alone (5554394), 9 GB |
| `make ci` | `signoff run --only lock,design,bench,mutants` and `--only coverage` and the four-state check beside the flow through global placement, then the placed-design and floorplan checks (with the spoiled input that must fail) and `signoff run --early` on the legalized global placement | as above |
| `make place THREADS=8` | synthesis, floorplan and placement into build/flow | 29 min, 2 GB |
| `make grt THREADS=8` | the clock tree with its hooks, then global route and repair | clock tree 15 min, global route 15 min, 4.4 GB |
| `make gds THREADS=6` | detailed route, the ECO (flow/eco.tcl: flavor swaps for slew and hold, buffers only for a hold miss), the final report and GDS | detailed route 113 min, 41.9 GB; final stage with the ECO 14 min at 8 threads |
| `make signoff THREADS=12` | `signoff run signoff/txnc.toml -j 12` beside the project's routed checks (with the ECO's spoiled report), skew schedule, scan shift simulation and four-state check | 35 min (run 010) |
| `make handoff` | GDS, LEF, a Liberty model and its early view per corner, netlist, SPEF, standalone SDC per mode and corner and the skew schedule into build/handoff, then their read-back check and its spoiled inputs | 21 min at 4 threads (run 011), after a sign-off run, whose parasitics it copies, and before the next, which empties them |

`build/` is a link made by hand to a folder under /var/cache, and is not
committed. Without it, `make` builds into a plain `build/` folder.
