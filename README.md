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

![Routed block of release 1.2.1 (run 021): standard-cell area, the seven macros by role and the fronthaul pin bands (scripts/layout_picture.py; the picture equals those of runs 009, 014, 019 and 020)](runs/routed.png)

**Release 1.2.1 is signed off** (run 021): `SIGNOFF PASS txnc: 27
passed` in `make signoff THREADS=10`, with all six steps of
scripts/signoff.sh passed. Its one RTL change from release 1.2 (ebc2c0c)
makes REFIT_MODE 2 take model refits after a stream restart until one
swaps. Run 020 built it from synthesis to detailed route in a clean clone;
its routed clock tree then missed the clk_core skew and insertion limits
behind one level-5 net whose long wire the placement's estimate had not
shown. Run 021 (flow of 7590e6e on run 020's routed block) split that net
in the flow's finishing stage, as a scripted ECO: two clock buffers and 56
hold buffers, routed as the touched nets alone with every other net held.
Skew came to 53.9 ps and insertion delay to 312.7 ps, with setup +10.3 ps
at SS and hold +3.7 ps at FF. Under the release bars (`--release`, at
8dbd84d) it gave `SIGNOFF PASS txnc: 28 passed`, and its hand-off views
passed their read-back check (runs/RELEASE_1.2.1.rst).

Release 1.2 is signed off (run 019, commit ad90c80): `SIGNOFF
PASS` in one clean-clone `make signoff THREADS=10`, with all six steps of
scripts/signoff.sh passed, the four-state check on both netlists included.
It is a new base from synthesis with interrupt cause 8 (RXC_CLIP) in the
RTL, the model's lane sums cleared by the core reset, REFIT_MODE 2 taking a
model refit first after a stream restart, and filter blocks that start only
on entries that met the model in use. Its power grid meets the block's
share of 2% static drop per rail. Under the release bars (`--release`,
at 85c49c5, after the sign-off configuration's patience was raised from 4
to 8) it gave `SIGNOFF PASS txnc: 28 passed`, and its hand-off views passed
their read-back check (runs/RELEASE_1.2.rst). Releases 1.1 (run 017,
commit 9760120) and 1.0.1 (run 014, commit fe8a43e) are signed off, each
with `SIGNOFF PASS` in `make signoff` and under the release bars, against
the limits of their time (3% static drop). Release 1.0 (run 010, commit
145037e) stays on record. The section on releases below gives the commands
that rebuild each.

## Targets and results

Each figure names the commit and the run that produced it. Run 021 is
release 1.2.1: run 020's clean-clone build of ebc2c0c (synthesis to
detailed route), finished by the flow of 7590e6e, whose `make signoff
THREADS=10` redid the finishing stage with its clock split and hold
buffers, the GDS, and the sign-off (runs/021_release_1_2_1_clock_eco.rst).
Run 020, the same build before the clock split, is given in
runs/020_release_1_2_1.rst. Run 019 is release 1.2, one `make signoff
THREADS=10` in a clean clone at ad90c80 (runs/019_release_1_2.rst). Run
017 is release 1.1, from a clean clone at 9760120 (the base built from
synthesis there, then the ECO). Release 1.0.1 (run 014, fe8a43e) is given
in runs/RELEASE_1.0.1.rst. "Sign-off record" is the level's row in
runs/signoff.csv at the commit that wrote it (8dbd84d for release 1.2.1,
1387b5e for release 1.2, 52923e8 for release 1.1). Bold figures miss their
target. runs/README.rst lists every run.

| Target | Specification | Release 1.2.1, run 021 (7590e6e on run 020's build of ebc2c0c) | Release 1.2, run 019 (ad90c80) | Release 1.1, run 017 (9760120) |
|---|---|---|---|---|
| Throughput | at least 265.6 MS/s (bench_msps) | 265.625 MS/s (sign-off record) | 265.625 MS/s (sign-off record) | 265.625 MS/s (sign-off record) |
| Clock, routed | no setup or hold violation, both modes, SS to FF | slack 42 of 42: setup +10.3 ps at SS (func), +461.0 ps (shift); hold +3.7 ps at FF in both modes (sign-off record and report) | slack 42 of 42: setup +12.8 ps at SS (func), +417.1 ps (shift); hold +5.1 ps at FF in both modes (sign-off timing reports) | slack 42 of 42: setup +21.0 ps at SS, hold +12.5 ps at FF; new cells' paths at least +255.5 ps setup, +28.0 ps hold (`make eco-paths`) |
| Signal slew | at most 320 ps | electrical 13 of 13; 317.1 ps worst at SS (u_core_regs/_2195_/A1); at global route 0 pins over (`make grt-slew`, run 020) | electrical 13 of 13; 314.7 ps worst at SS (u_rls/u_vectors/_30188_/A1); at global route 0 pins over (`make grt-slew`) | 13 of 13; 311.2 ps worst (run 016 failed at 8 pins before 8d07e3b) |
| Testbench | every run passes, under 40 s | 18 of 18 items with restart_trip (ebc2c0c); all runs 28.2 s inside the sign-off run | 18 of 18 items, with filter_mode and block_start in shared runs (7e043c8); all runs 31.6 s in CI, 44.2 s inside the sign-off run, 53.3 s and 35.5 s in the two release runs | 18 of 18 items, with test=clip (7 parts) |
| Equivalence | final netlist against the synthesized netlist of its RTL | equiv 6 of 6 (16,787 registers); rtl 6 of 6 (17,730 registers, 1,922 s in the full run); gatesim 24 of 24 | equiv 6 of 6 (16,701 registers); rtl 6 of 6; gatesim 24 of 24 | equiv 6 of 6 (16,781 registers); rtl 6 of 6 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.888%, 99.891%; 28 of 30, 17 of 20 (the survivors of release 1.2) | 99.888%, 99.891%; 28 of 30 (93.3%), 17 of 20 (85.0%) (sign-off run) | 99.886%, 99.89%; 28 of 30, 17 of 20 |
| clk_core insertion delay, skew | at most 350 ps; 80 ps | 312.7 ps (mean 258.9), skew 53.9 ps over 15,290 registers (check_routed); run 020 before the split: **359.8 ps**, **96.4 ps** | 321.2 ps (mean 259.8), skew 58.7 ps over 15,290 registers (check_routed) | 302.7 ps, skew 44.5 ps (check_routed) |
| Skew schedule | offsets within 15 ps of plan | 4 of 4 within 4.4 ps of plan (runs/skew_schedule.csv) | 4 of 4 within 4.0 ps of plan (runs/skew_schedule.csv) | pass |
| Hold buffers, SLVT | under 8% of cell area; at most 35% | 2.39% (6,221 buffers, 453.5 of 18,978.3 um2); 24.54% of instances (check_routed) | 2.36% (6,146 buffers, 448.0 of 18,964.9 um2); 24.60% of instances (check_routed) | within both (check_routed passed) |
| Utilization | 52% at the start (outline goal) | 52.17% at floorplan, 56.7% routed (check_routed) | 52.17% at floorplan, 56.7% routed (check_routed) | 52.10% at floorplan |
| Die area | 43,700 to 45,500 um2 | 44,592.2 um2 | 44,592.2 um2 | 44,592.2 um2 |
| Cells | plan 50,000 placed instances | 131,724 synthesized, 135,835 placed, cell area 18,807.4 um2 (sign-off record and report); 131,912 at floorplan, 133,386 placed, 141,644 after global route (flow metrics, run 020) | 131,931 at floorplan, 133,364 placed, 141,581 after global route (flow metrics); 131,743 synthesized, cell area 18,794 um2 (sign-off record) | 131,045 synthesized (sign-off record) |
| Power on the workload | reported | 102.90 mW (macros 35.0, clock 16.2) | 102.58 mW (macros 35.0, clock 16.1) | 104.143 mW |
| Static IR drop | within 2% per rail for the block (3% for the hierarchy) | 1.66% VDD (at the filter matrix), 1.53% VSS | 1.66% VDD (at the filter matrix), 1.62% VSS; 1.34% and 1.38% left to the top | 2.84% VDD, 2.35% VSS (limit then 3%) |
| Crossings, LVS | every crossing listed; layout matches netlist | 13 of 13; 7 of 7 | 13 of 13; 7 of 7 | 13 of 13; 7 of 7 |
| Scan | chains of one clock differ by one flop at most | chains 0 to 2 and 4 to 6 1907, 3 and 7 1908, clk_fh 264, clk_smp 649, clk_apb 165; shift simulation passes on all 12 | chains 0 to 2 and 4 to 6 1907, 3 and 7 1908, clk_fh 264, clk_smp 649, clk_apb 165; shift simulation passes on all 12 | chains 0 to 3 1907, 4 to 7 1906, clk_apb 165; shift simulation passes on all 12 |
| Four-state check | no control output unknown after reset | passes on the synthesized and the routed netlist: 1,140 checks, 0 unknown | passes on the synthesized and the routed netlist: 1,140 checks, 0 unknown | fails on rxc_i, rxc_q (386 of 1,140 unknown; pessimism) |
| Frozen base, ECO route | release 1.1 only | no frozen check; the finishing stage's ECO added 2 clock buffers and 56 hold buffers, and routed 4 and 104 touched nets alone, 0 markers (188 s and 203 s) | - | frozen 5 of 5; 356 cells added, 0 removed, resized or moved; 489 nets routed, 0 markers, 834 s |
| Release bars | `--release` gives SIGNOFF PASS | SIGNOFF PASS, 28 passed, record 16 of 16 (8dbd84d; rtl 6 of 6 in 1,829 s, bench runs 26.2 s) | SIGNOFF PASS, 28 passed, record 16 of 16 (85c49c5; the first run at 6e34cef with patience 4 failed rtl) | SIGNOFF PASS, 29 passed |
| Hand-off views | read-back check passes | HANDOFF_CHECK PASS: 0 of 124 model figures outside 5.0 ps of flat timing (largest 0.01 ps), LEF and GDS pins equal; spoiled views fail (`make handoff`, 8dbd84d; skew schedule of run 021 copied in after it) | HANDOFF_CHECK PASS: 0 of 124 model figures outside 5.0 ps of flat timing (largest 0.01 ps), LEF and GDS pins equal; spoiled views fail (`make handoff`, 6e34cef) | 0 of 124 outside 5.0 ps (`make handoff-eco`, run 017) |
| CI time | about 20 minutes | 16 min 57 s, 6 of 6 steps, fresh clone of 6480a13 with an empty HOME, alone (bench runs 25.9 s) | 26 min 26 s, 6 of 6 steps, fresh clone of e018d6f with an empty HOME, alone (global placement 23 min 51 s of it); 21 min 48 s at ad90c80, at nice 19 beside run 019 | 17 min 54 s, 7 of 7 steps (99ec3b6), alone |

## Closed and open

Closed:

- Specification, interface (with the outcome of every pair of requests that
  can meet, RXC_CLIP included), design review record with the reviews of
  the RXC_CLIP change (CL-1 to CL-10) and of release 1.2 (RB-1 to RB-5),
  and test plan (doc/).
- Full-size RTL at MEM_DEPTH 4 with all seven macros, bit-exact against the
  Python models of the datapath and the RLS engine. RTL freeze was declared
  at commit d74b23c. Changes after it: f3972e7 mends a restart fault
  (runs/008_bench_restart.txt), 8c0cc84 takes the always-zero bits of the
  first-order term out of lane 0 of the model (runs/013_rtl_points.txt;
  Design Review Record, PF-5), 2966e19 brings cause 8 (RXC_CLIP) into rtl/
  and clears the model's lane sums at reset (PF-6), and 7e043c8 makes
  REFIT_MODE 2 take a model refit first after a stream restart and starts a
  filter block only on entries that met the model in use. ebc2c0c makes
  REFIT_MODE 2 take model refits after a stream restart until one swaps,
  so that a tripped model refit no longer leaves the estimate held while
  REFIT_EN is set. Each of these mends has a bench test (filter_mode,
  block_start, restart_trip) that fails on the RTL before it.
- The lane sums to clear were found by the netlist probe of the four-state
  check (`X_CHECK_PROBE=1`), and the check passes on release 1.2's
  synthesized and routed netlists (run 019).
- Self-checking testbench with coverage and mutants above their bars. The
  RXC_CLIP tests (test=clip, eight parts) were written from the
  specification alone and fail on release 1.0's RTL. The surviving mutant
  of the extra draw is shown to reach the ports only with clk_core stopped
  across a core reset, an outcome that the specification leaves free
  (Verification Plan, section 3.1).
- Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  project's floorplan, macro, pin, power-grid, scan, clock-tree and routing
  scripts. Each stage is redone when the checksum of its inputs changes.
- The finishing stage's ECO on the routed block (flow/eco.tcl): after
  extraction, a clock tree net whose loads' arrivals spread by more than
  40 ps is split, and hold misses left after flavor swaps get buffers. Both
  are routed as the touched nets alone, with every other net held
  (flow/eco_route.tcl, flow/eco_splice.tcl), since the whole-die route of
  a routed block never ended clean here. In run 021 it brought clk_core
  skew from 96.4 to 53.9 ps and insertion delay from 359.8 to 312.7 ps.
- The power grid meets the block's share of 2% static drop per rail (M9 at
  the deck's 2 um limit, M8 at 1.7 um, own M5 and M7 straps over the two
  register files; Floorplan, Power Grid and Clock Tree, section 4), and
  make check compares the sign-off feed points with the built grid.
- `make signoff` builds and signs off the base alone, and its sign-off step
  passes only on the line `SIGNOFF PASS` (a saved open log must fail, in
  make check).
- Release 1.2.1 (run 021): run 020's clean-clone build, finished by the
  clock split and hold ECO of the finishing stage, with `SIGNOFF PASS` in
  `make signoff`, under the release bars, and with its hand-off views and
  read-back check (runs/RELEASE_1.2.1.rst).
- Releases 1.2 (run 019), 1.1 (run 017) and 1.0.1 (run 014), each from one
  `make signoff` in a clean clone with `SIGNOFF PASS`, under the release
  bars, and with their hand-off views and read-back checks
  (runs/RELEASE_1.2.rst, runs/RELEASE_1.1.rst, runs/RELEASE_1.0.1.rst).

Open:

- The bench's twelve runs take 31.6 to 53.3 s together, depending on the
  machine's load, against the 40 s that the sign-off command asks for. They
  took 44.2 s inside run 019's sign-off run and 53.3 s in the first release
  run beside the hand-off sessions, but 35.5 s in the second release run
  alone and 31.6 s in CI of ad90c80. The two new tests of 7e043c8 added
  about 9 s, and restart_trip (ebc2c0c) about 2 to 2.6 s: 33.1 s inside run
  020's sign-off run, 36.8 s in CI of e7a8e2e, and 42.7 and 51.0 s in two
  bench runs beside other work; 28.2 s inside run 021's sign-off run, 26.2 s
  in its release run and 25.9 s in CI of 6480a13.
- CI takes 17 to 27 minutes against its aim of 20: 26 min 26 s alone at
  e018d6f, 21 min 48 s at nice 19 at ad90c80, 20 min 48 s alone at
  e7a8e2e and 16 min 57 s alone at 6480a13. Synthesis, floorplan and
  global placement of the full block take 15 to 24 minutes of it, beside
  the bench, mutants and coverage.
- The sign-off command's rtl check passed in run 021's full run (1,922 s)
  and its release run (1,829 s), and in two of release 1.2's three, but in run 020's full run and in the
  first release run of release 1.2 it turned to its optimised reading of
  the RTL, after 2,170 s and about 2,470 s, and failed on unpaired register
  names, although it passed alone on the same build in 185 s. How the
  command chooses that reading was not read, so a full run can still fail
  this way (runs/020_release_1_2_1.rst, section 3.1).
- The four-state check fails on the routed netlists of releases 1.0.1 and
  1.1 (266 and 386 of 1,140 unknown, the pessimism of the lane sums); those
  releases keep it as a known failed step.
- The tree builder's split of feeding nets (flow/cts_leaves.tcl) still
  takes only nets whose loads are a third or more leaf splits, so a build
  from the clock tree on gives clknet_5_14_0_clk_core_regs its long wire
  again, and the finishing stage's clock split mends it after routing.
  Widening the rule would rebuild the block from the clock tree, and was
  not done for release 1.2.1. check_routed's clock measures read extracted
  parasitics; they are not run at global route, where the slow net of run
  020 was already visible (367.0 ps with global-route parasitics).
- The clock phase's thresholds (a 40 ps spread, groups within 20 um) were
  set from the survey of run 020's 1,381 clock nets, where the next net
  spread by 32.3 ps; they were not tried on another build. The hold
  buffers of the finishing stage are routed and go to the final report
  without an extraction of their own; run 021's margin after them was
  +3.7 ps at FF in sign-off. The functional ECO's hold route (`make eco`)
  now uses the same route of touched nets, and was not run since.
- The size is 2.7 times the plan's 50,000 instances; the planned size was
  corrected with the function kept (run 001).
- Synthesis merges the one-hot step registers of model lanes 0 and 1 into
  lane 2's (runs/013_rtl_points.txt).
- One mutant of an extra draw survives (u_core_events' track gate, named
  u_clip_events.source_reset_apb by its net), with the reason above. Two
  checks of the bench judge an outcome that the specification leaves free
  (Verification Plan, section 3.1). The block_start test has the
  weaknesses listed in the Verification Plan (its aim rests on a fixed model
  refit time, and one seed of its case), and so has the restart_trip test
  (one trip before the swap, filter refits without updates, MEM_DEPTH 4
  only).
- Release 1.1's ECO route left one marker at u_apb's new cells in each
  first round (runs 015 to 017), which was not traced.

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
| tests/cases/ | test inputs written here (refit cases, spoiled floorplan, routed design, skew schedule, hand-off views and layout picture inputs, broken scan chains, blocked ECO pin access, routed-patch DEFs of the ECO's held wiring) |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform where it lies, Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, and GNU
make.

## Commands

The commands are listed in the following table, with their time and memory
on this machine (15 cores, 47 GB) in runs 014 to 021.

| Command | What it does | Time, memory |
|---|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses, then `make ci` | 26 min 26 s alone (e018d6f), 21 min 48 s at nice 19 beside run 019 (ad90c80), 16 min 57 s alone (6480a13), 9 GB |
| `make ci` | `signoff run --only lock,design,bench,mutants` and `--only coverage` and the four-state check of the RTL beside the flow through global placement, then the placed-design and floorplan checks (with the spoiled input that must fail), the ECO patch reader check and `signoff run --early` on the legalized global placement | as above |
| `make signoff THREADS=10` | the block from synthesis to GDS into build/flow (detailed route and the ECO's routes at most 6 threads; the finishing stage's ECO of clock splits and hold buffers on the routed block), then `signoff run signoff/txnc.toml` beside the project's steps: routed checks (with the spoiled inputs), skew schedule, scan shift simulation, and the four-state check on the synthesized and the routed netlist. `--record` is passed only when runs/signoff.csv has no row of the level | base to GDS 3 h 32 min and 42.8 GB in detailed route, then the sign-off step in 52 min (run 019); the finishing stage with its clock split and hold buffers 39 min and the sign-off step 41 min (run 021) |
| `make place`, `make grt`, `make gds` | the flow up to placement, global route or GDS. Each stage is redone when the content of its inputs changes (checksums in build/flow/stamps), not their dates | as in the row above |
| `signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release` | the release bars on the built block | 46 min 58 s alone, 13.3 GB (release 1.2, 85c49c5) |
| `make eco ECO_NAME=name ECO_BASE=build/flow` | a functional ECO on a routed base: eco/name.patch applied to a copy of the sources, its synthesis, the generator (eco/name.json), apply, route rounds of the touched nets, splice, flavor-swap check and final report into build/eco/flow (`make eco-gds` adds the GDS). Release 1.2.1 needs no functional ECO (its clock split and hold buffers are the finishing stage of `make`), and every ECO target stops without ECO_NAME. eco/rxc_clip.patch and eco/rxc_clip.json, release 1.1's ECO, stay in the tree outside the build and CI; they run at commit 9760120 (`make eco ECO_NAME=rxc_clip` there) | release 1.1 (run 017): apply 8 to 9 min a round, each route round about 14 min at 6 threads with a peak of 18.4 GB, final report and GDS about 12 min |
| `make eco-paths ECO_NAME=name` | slack of the paths into, from and through an ECO's new cells, per corner and mode, on its sign-off parasitics | 407 s at 4 threads on run 017's block |
| `make check-feed-points` | the M9 feed points that scripts/feed_points.tcl finds on the built grid against those of signoff/txnc.toml, and a spoiled configuration that must fail (part of `make check`) | about 1 min |
| `make check-eco-patches` | the ECO apply step's reader of routed patches on a written DEF and on a spoiled copy that it must refuse (tclsh, part of `make check`) | under 1 s |
| `make handoff-eco ECO_NAME=name THREADS=4` | the hand-off views of an ECO'd block into build/handoff_name, after its sign-off run | 15 min 36 s at 4 threads (release 1.1, run 017) |
| `make handoff THREADS=4` | GDS, LEF, a Liberty model and its early view per corner (each in a session of its own), netlist, SPEF, standalone SDC per mode and corner and the skew schedule into build/handoff, then their read-back check and its spoiled inputs | 26 min 32 s at 4 threads beside a release run, 2.2 GB (release 1.2); 15 min 36 s beside a release run (release 1.2.1), after a sign-off run, whose parasitics it copies, and before the next, which empties them |
| `make loop-slack` | placed setup slack at the slow corner of the lane-sum loops of the model and the filter, beside the worst clk_core path (scripts/loop_slack.tcl) | about 2 min |
| `make grt-slew` | every pin over its slew limit at global route, clock nets included, at the slow corner with the global route's parasitics; fails if there is one (scripts/grt_slew.tcl) | about 2 min |
| `make stages` | time, peak memory and database checksum of each flow stage (the flow's `elapsed` report) | seconds |
| `X_CHECK_PROBE=1 bash scripts/x_check.sh netlist FILE` | the four-state check of a netlist, with the probe that names every register still unknown at the end of the run | about 1 min |

## Releases

Each release is rebuilt from the commit that built it, and its release bars
ran on a later commit that changed no input of the flow. The commands are
run in a clean clone with `build/` linked to an empty folder.

| Release | Built at | Commands |
|---|---|---|
| 1.0.1 (run 014) | fe8a43e | `git checkout fe8a43e && make signoff THREADS=10`, then `git checkout bbd9360` (the testbench of the release bars) and `signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release`, and `make handoff THREADS=4` |
| 1.1 (run 017) | 9760120 | `git checkout 9760120 && make signoff THREADS=10` (the base, the ECO and both sign-offs), then `git checkout 52923e8` (the record rows of txnc-rxc_clip) and `signoff run signoff/txnc_rxc_clip.toml --release -j 10 --out build/signoff_release_rxc_clip`, and `make handoff-eco THREADS=4` |
| 1.2 (run 019) | ad90c80 | `git checkout ad90c80 && make signoff THREADS=10`, which wrote the rows of `txnc` to runs/signoff.csv (committed at 1387b5e); then `git checkout 85c49c5` (the record rows and patience 8) and `signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release`, and `make handoff THREADS=4` |
| 1.2.1 (run 021) | ebc2c0c, finished at 7590e6e | `git checkout ebc2c0c && make gds THREADS=10` (run 020: synthesis to detailed route), then `git checkout 7590e6e` (the finishing stage's clock split and route of touched nets; runs/signoff.csv with its header only) and `make signoff THREADS=10`, which redoes the finishing stage and the GDS and wrote the rows of `txnc` (committed at 8dbd84d); then `git checkout 8dbd84d` (the record rows, no pending row) and `signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release`, and `make handoff THREADS=4`, then `cp runs/skew_schedule.csv build/handoff/` at the commit that holds run 021's schedule |

`build/` is a link made by hand to a folder under /var/cache, and is not
committed. Without it, `make` builds into a plain `build/` folder.
