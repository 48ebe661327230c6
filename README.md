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

![Routed block of release 1.0.1: standard-cell area, the seven macros by role and the fronthaul pin bands (scripts/layout_picture.py; the picture of run 014 equals that of run 009)](runs/routed.png)

**Status: release 1.0.1 is signed off (`SIGNOFF PASS`) and passes the
release bars (`--release`: SIGNOFF PASS). One of the project's own steps
fails: the four-state check on the routed netlist (open list below).**
Release 1.0.1 is run 014: one `make signoff THREADS=10` in a clean clone
at commit fe8a43e, from synthesis to GDS and sign-off in 3 h 17 min, with
the RTL change of commit 8c0cc84. That change takes the two always-zero
bits of the first-order term out of lane 0 of the model, so that the rtl
check proves every register (17,709 of 17,709 next states) where release
1.0 left 4 on random runs (runs/013_rtl_points.txt). The sign-off run
inside `make signoff` gave `SIGNOFF PASS` with 28 checks passed, the
record check among them (16 of 16 figures within 2% of runs/signoff.csv),
and `signoff run signoff/txnc.toml --release` on the same block gave
`SIGNOFF PASS` (runs/RELEASE_1.0.1.rst). Release 1.0 (run 010, commit
145037e, runs/RELEASE_1.0.rst) stays on record; its release run failed
rtl. The clk_core tree meets the project's clock targets on the routed
block: insertion delay 302.5 ps (limit 350) and skew 44.3 ps (limit 80).

## Targets and results

Each figure names the commit and the run that produced it. Run 014 is
release 1.0.1, built in a clean clone at commit fe8a43e (RTL of 8c0cc84,
flow unchanged since 21093e0 but for the router's thread cap), and
signed off there by `make signoff THREADS=10`; the release bars ran on the
same block after the clone took commit bbd9360 (testbench and documents
only). runs/README.rst lists every run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Clock, routed | no setup or hold violation, both modes, SS to FF | setup +21.0 ps at SS; hold +14.3 ps at FF | fe8a43e, run 014 |
| Throughput | at least 265.6 MS/s (`bench_msps`) | 265.625 MS/s | fe8a43e, run 014 |
| Testbench | every run passes, under 40 s | 18 of 18 items (16.6 s of RTL simulation) | fe8a43e, run 014 |
| Gate-level runs | the bench on the synthesized and final netlists | 24 of 24 | fe8a43e, run 014 |
| Equivalence, RTL check | final netlist against the synthesized netlist and the RTL | equiv 6 of 6; rtl 6 of 6, every register proved (17,709 next states), none on random runs | fe8a43e, run 014 |
| Coverage | 90% of lines and branches | 7 of 7 items (99.8% lines, 99.8% branches) | fe8a43e, run 014 |
| Mutants | 85% of 30, 70% of 20 in control | 2 of 2 items: 93.3% and 85.0% with the filter swap search (release run), 93.3% and 80.0% without it (`make signoff`) | bbd9360 and fe8a43e, run 014 |
| Size | about 50,000 placed instances (plan); at most 1.5 times 100,000 synthesized cells (limit) | 131,364 synthesized cells, 135,806 instances routed | fe8a43e, run 014 |
| Outline | 1.4:1, long side east-west, 52% start utilization; die 43,700 to 45,500 um2 | die 249.86 x 178.47 um (1.400:1, 44,592 um2), 52.1% at the start, 56.7% routed | fe8a43e, run 014 |
| SLVT share | at most 35% of instances | 24.38% routed (33,110 of 135,806) | fe8a43e, run 014 |
| clk_core insertion delay | at most 350 ps with offsets | 302.5 ps routed (late arrival), mean 258.5 ps | fe8a43e, run 014 |
| clk_core skew | 80 ps without offsets | 44.3 ps routed | fe8a43e, run 014 |
| Skew schedule | offsets within 15 ps of plan and 150 ps either way | 4 of 4 within 8.8 ps (runs/skew_schedule.csv) | fe8a43e, run 014 |
| Hold buffers | under 8% of standard-cell area | 2.39% routed (6,217 buffers) | fe8a43e, run 014 |
| Routing | M2 to M7, no router marker | 0 markers | fe8a43e, run 014 |
| Layout rules | clean deck | pass (as the command draws its windows) | fe8a43e, run 014 |
| LVS | layout matches netlist | pass | fe8a43e, run 014 |
| Clock-pin slew | at most 60 ps at TT | 38.6 ps (clocks 28 of 28) | fe8a43e, run 014 |
| Port-register skew | clk_core port registers within 5% of the period of the mean | 16.9 ps at SS against 47.1 ps (clocks 28 of 28) | fe8a43e, run 014 |
| Signal slew | at most 320 ps | pass (electrical 13 of 13); the ECO swapped 108 cells | fe8a43e, run 014 |
| Static IR drop | within 3% per rail, feed points 50 um apart on M9 | 2.84% VDD, 2.35% VSS | fe8a43e, run 014 |
| Power | on the workload, typical corner | 104.1 mW | fe8a43e, run 014 |
| Scan | 12 chains, shift simulation passes | pass on the routed netlist | fe8a43e, run 014 |
| Four-state check | no control output unknown after reset | control outputs known on the routed netlist, but the project's check, which also holds the data outputs, **fails**: rxc_i and rxc_q unknown in 266 of 1,140 checks (the RTL run passes) | fe8a43e, run 014 |
| Release bars | `signoff run --release`: nothing open | `SIGNOFF PASS`, 28 passed; rtl 6 of 6 with the two written readings only | bbd9360, run 014 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, standalone SDC; models within a few ps of flat timing | read-back check passes; 124 of 124 model figures within 0.01 ps of flat timing, with early views per corner | bbd9360, run 014 |
| CI time | about 20 minutes | 23 min 52 s in a fresh clone with an empty HOME, alone on the machine, 6 of 6 steps (the flow step 21 min 24 s); 19 min 45 s at fe8a43e at nice 19 beside run 014's placement and clock tree | 44dc3cf, fresh-clone CI run |

## Closed and open

Closed:

- Specification, interface (with the outcome of every pair of requests that
  can meet), design review record and test plan (doc/).
- Full-size RTL at MEM_DEPTH 4 with all seven macros, bit-exact against the
  Python models of the datapath and the RLS engine. RTL freeze was declared
  at commit d74b23c. Two changes came after it: f3972e7 mends a restart
  fault that a new bench search found (runs/008_bench_restart.txt), and
  8c0cc84 takes the always-zero bits of the first-order term out of lane 0
  of the model, with the same output bit for bit, so that the rtl check
  proves every register (runs/013_rtl_points.txt; Design Review Record, PF-5).
- Self-checking testbench with coverage and mutants above their bars. The
  filter swap search of commit 4bbcfde catches the one survivor of the
  current draw that the verification notes did not explain (the restart
  term of the filter swap stuck at 1).
- Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  project's floorplan, macro, pin, power-grid, scan, clock-tree and routing
  scripts.
- The clk_core tree: insertion delay, skew, skew schedule, clock-pin slew
  and port-register window (runs 007 to 009; runs/009_closure.rst).
- Setup and hold in both modes at every corner, hold buffers, SLVT share and
  signal slew (the routed ECO's flavor swaps, runs/010_eco.rst).
- The rtl check with every register proved, also under the release bars
  (run 014). The 'tool:' reason of release 1.0's rtl row is withdrawn: the
  4 points on random runs came from the design, and with them proved the
  release run reads the RTL the two plain ways only
  (runs/RELEASE_1.0.1.rst, section 3).
- Release 1.0.1 from one `make signoff` in a clean clone, with `SIGNOFF
  PASS` in it and under the release bars (runs/RELEASE_1.0.1.rst).
- Hand-off views with an early view per corner, since write_timing_model
  writes the late clock-to-output alone, each corner's views in a session
  of its own (runs/011_handoff.rst; run 014 in runs/RELEASE_1.0.1.rst).
- CI in about 20 minutes (the flow stops at global placement).

Open (signoff/pending is empty):

- The four-state check on the routed netlist fails, so `make signoff`
  ends with 4 of its 5 project steps passed: rxc_i and rxc_q are unknown in
  266 of 1,140 checks. Bit 40 of the q sums of model lanes 1 and 2 stays
  unknown in the Icarus gate simulation, because their synthesized
  next-state gates do not mask the register's own unknown start value when
  the sum reloads. The lane products, the slot phase and every control
  output are known, the RTL run passes, and the rtl and equiv proofs and
  the gate-level bench from random starts pass on the same netlist, so it
  is a pessimism of the four-state simulation. The synthesized netlist of
  the RTL before 8c0cc84 passed. A clear of the lane sums at reset is the
  likely remedy and needs a new netlist (Verification Plan, section 5).
- The ECO's buffer repair has still not completed on the full block. Its
  detailed route starts from 554 metal-spacing markers on M1 and M2 that
  the router reports on the routed block even with no change made (run
  012, on release 1.0's block), and its second pass leaves them all
  (runs/012_eco_route_trial.rst). The flow keeps buffers for hold below
  0 ps after the flavor swaps; in run 014 the swaps raised the flow's hold
  at FF from +3.6 to +5.6 ps and no buffer was needed. Sign-off hold at FF
  is +14.3 ps.
- The size is 2.7 times the plan's 50,000 instances; the planned size was
  corrected with the function kept (run 001).
- Synthesis merges the one-hot step registers of model lanes 0 and 1 into
  lane 2's, so the step is not registered in each lane as the model's
  source intends; timing closed with it (runs/013_rtl_points.txt).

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
on this machine (15 cores, 47 GB) in run 014.

| Command | What it does | Time, memory |
|---|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses, then `make ci` | 23 min 52 s alone (44dc3cf), 19 min 45 s at nice 19 beside run 014 (fe8a43e), 9 GB |
| `make ci` | `signoff run --only lock,design,bench,mutants` and `--only coverage` and the four-state check beside the flow through global placement, then the placed-design and floorplan checks (with the spoiled input that must fail) and `signoff run --early` on the legalized global placement | as above |
| `make signoff THREADS=10` | the whole build from synthesis to GDS into build/flow (detailed route at most 6 threads), then `signoff run signoff/txnc.toml -j 10` beside the project's routed checks (with the ECO's spoiled report), skew schedule, scan shift simulation and four-state check | 3 h 17 min, 42.8 GB in detailed route: synthesis 7 min, floorplan 3, placement 20, clock tree 13, global route 13, detailed route 100, ECO and final report 5, GDS 7, sign-off 30 |
| `make place`, `make grt`, `make gds` | the flow up to placement, global route or GDS alone | as in the row above |
| `signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release` | the release bars on the built block | 32 min 18 s (run 014) |
| `make handoff THREADS=4` | GDS, LEF, a Liberty model and its early view per corner, netlist, SPEF, standalone SDC per mode and corner and the skew schedule into build/handoff, then their read-back check and its spoiled inputs | 18 min 36 s at 4 threads beside the release run (run 014), after a sign-off run, whose parasitics it copies, and before the next, which empties them |

`build/` is a link made by hand to a folder under /var/cache, and is not
committed. Without it, `make` builds into a plain `build/` folder.
