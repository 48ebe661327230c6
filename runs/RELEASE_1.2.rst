====================
Release 1.2 Record
====================

Release 1.2 is the routed block of run 019 (runs/019_release_1_2.rst): the
RTL, flow and power grid of commit ad90c80, built from synthesis and signed
off by one ``make signoff THREADS=10`` in a clean clone. It is a new base
with interrupt cause 8 (RXC_CLIP) in its RTL, the model's lane sums cleared
by the core reset, REFIT_MODE 2 taking a model refit first after a stream
restart, filter blocks that start only on entries that met the model in
use, and a power grid for the block's share of 2% static drop per rail. It
is signed off: ``SIGNOFF PASS txnc: 27 passed`` in ``make signoff`` with
all six project steps passed, and ``SIGNOFF PASS txnc: 28 passed`` under
the release bars (``--release``), with the hand-off views built and read
back. The first release run failed the rtl check; the second, after the
sign-off configuration's patience was raised at commit 85c49c5, passed
(section 3). A git tag does not travel with the repository as it lands, so
this record names commits only.

1 How it was built
==================

A clean clone of the repository was made at commit ad90c80 under
/var/cache, with build/ a link to an empty folder beside it, and
``make signoff`` was run in it. For the release bars and the hand-off views
a second clean clone, at commit 6e34cef, was linked to the same build
folder, and later pulled to 85c49c5. The commits between ad90c80 and
85c49c5 change run records, documents, the kept ECO files of release 1.1
(eco/) and the sign-off configuration's patience, none of which a stage of
the flow reads. Every stage stamp of the flow (the checksums of each
stage's inputs) compared equal in the second clone, so make rebuilt
nothing there.

.. code-block:: text

   git clone <project> txnc && cd txnc                      # at ad90c80
   ln -s /var/cache/<empty folder> build
   HOME=$(mktemp -d) make signoff THREADS=10                  # 4 h 23 min
   make grt-slew THREADS=3                                    # beside detailed route
   make stages                                                # the stage table below

   git clone <project> txnc2 && cd txnc2                    # at 6e34cef
   ln -s <the same build folder> build
   HOME=$(mktemp -d) make handoff THREADS=4                   # beside the next line
   HOME= signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release
   git pull --ff-only                                         # to 85c49c5: patience 8
   HOME=$(mktemp -d) signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release2

The first release run was given an empty HOME, not a new folder, by a slip
in the command line; the second had a new folder.

The stages of the build took the times of the following table, as ``make
stages`` printed them: wall time, peak memory, and the first 20
hexadecimal digits of the SHA-1 of the stage's database, so that a rebuild
can be compared stage by stage. Detailed routing runs at most 6 threads.

======================  =========  ===========  ====================
Stage                   Time (s)   Peak (MB)    Database SHA-1
======================  =========  ===========  ====================
1_2_yosys               289        646          e7fa19cf3098617e7266
1_synth                 17         987          f717e4160287af68853f
2_1_floorplan           113        1,407        d4c391e1d2f175a4655c
2_4_floorplan_pdn       15         953          503ef7d17d97491658db
3_3_place_gp            725        2,461        ea9e73e21bf839637c0e
3_5_place_dp            215        1,848        9e71353bd29f6aa35a99
4_1_cts                 740        3,037        3973efc080eb3826e29e
5_1_grt                 1,243      4,394        f12d062031407d38c9bb
5_2_route (6 threads)   7,927      42,810       caf91caf4c9608b643ca
6_1_fill                21         1,048        9ac4a72b91c1def3b20e
6_report                592        4,833        -
======================  =========  ===========  ====================

The flow took 3 h 24 min to GDS, and the sign-off step 52 min.

The following table gives the runs after the build. The peak is the
largest resident set of one process, as /usr/bin/time printed it.

=====================================  ==========  ========  ===================================
Run                                    Wall time   Peak      Result
=====================================  ==========  ========  ===================================
``make handoff THREADS=4`` (6e34cef)   26 min 32   2.2 GB    HANDOFF_CHECK PASS; the spoiled
                                       s                     views fail (4 failures)
Release bars, first run (6e34cef,      51 min 17   12.9 GB   SIGNOFF FAIL: rtl 4 of 6 items
patience 4), beside ``make handoff``   s                     (registers, macros)
Release bars, second run (85c49c5,     46 min 58   13.3 GB   SIGNOFF PASS txnc: 28 passed
patience 8), alone                     s
=====================================  ==========  ========  ===================================

The hand-off views have the following SHA-1 (first 20 hexadecimal digits).

====================  ====================
File                  SHA-1
====================  ====================
txnc.gds              acd0e62ad0a352a8d406
txnc.lef              2eb4d68d5b69173cff83
txnc.v                376ec5b817cefb82180b
txnc_slow.lib         86863de3dd3bd0b74ed1
txnc_slow_early.lib   cc154dace4c06b9dff39
txnc_fast.lib         b100e467c8639f94d745
txnc_fast_early.lib   eeff5bafbe9e7fb59277
====================  ====================

2 Sign-off
==========

The sign-off run inside ``make signoff`` (``-j 10 --record``) printed
``SIGNOFF PASS txnc: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` and wrote the 14 figures of txnc to
runs/signoff.csv (commit 1387b5e). runs/019_signoff_summary.txt holds its
check lines, and runs/019_release_1_2.rst, section 4, its figures. The
project's six steps of scripts/signoff.sh all passed: the sign-off step
(on the line ``SIGNOFF PASS``), check_routed, the skew schedule, the scan
shift simulation on all 12 chains, and the four-state check on the routed
and the synthesized netlists (1,140 checks, 0 unknown).

3 Release bars
==============

The first run, ``signoff run signoff/txnc.toml --release -j 10 --out
build/signoff_release`` at 6e34cef with patience 4, ran beside ``make
handoff THREADS=4``. It passed 27 checks and failed rtl with 4 of 6 items:
2,193 of 17,485 registers' next states and 2 of 761 macro inputs (the
write clocks of the model and filter matrices) were reported as differing
from the RTL. Its notes named 192 registers of the RTL and 112 of the final
netlist without a partner, among them the RTL's cfg_delay[6] against the
netlist's u_core_regs.cfg_delay[0]. The check's folder held three readings
of the RTL: the two written ones that ``make signoff`` had also used, and a
third, read_slang-optimised, read 40 minutes into the check, with a last
ABC call at a conflict limit of 100 where the passing runs used 3000. In
the optimised reading the register names differ from the netlist's, so the
registers were not paired, and the points that depend on them failed.

The written readings were read within the first three minutes of each
run. In ``make signoff`` the proof on them ran 2,341 s (05:13:42 to 05:52:43 by the
files of the check's folder) and the check passed with nothing left in
points.txt. In the first release run, under the load of the hand-off
sessions beside it, the check turned to the optimised reading about 2,400 s
after the written ones. The sign-off guide gives ``patience`` as the factor
on every time-out of the command for a large design, and the configuration
had 4. Commit 85c49c5 raised it to 8, which changes no limit and no check;
the design, the build and the bench are unchanged. How the command chooses
the optimised reading was not read; the matching times are the evidence.

The second run, at 85c49c5 and alone on the machine, printed ``SIGNOFF PASS
txnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults`` (runs/RELEASE_1.2_signoff.txt). Its rtl check used the two written
readings only: the proof ran 2,236 s (07:38:42 to 08:15:58), the last ABC
call ran at 3000 and points.txt is empty, with 6 of 6 items. The record
check passed 16 of 16 figures against the rows of commit 1387b5e, each
equal to the recorded value. Mutants caught 28 of 30 and 17 of 20 in
control (93.3% and 85.0%), coverage was 99.888% of lines and 99.891% of
branches, and the bench's twelve runs took 35.5 s together.

4 Hand-off views
================

``make handoff THREADS=4`` ran beside the first release run on run 019's block
and the parasitics that the sign-off run inside ``make signoff`` extracted
(build/signoff/txnc/parasitics). Each corner's model and its early view
were written in an OpenROAD session of their own, from the implementation
constraints without set_driving_cell. The read-back check printed
``HANDOFF_CHECK PASS``:

- outline 249.858 x 178.470 um, equal in LEF and GDS; 820 pin shapes in
  each, the same set; 744 labels, none off its pin; 0 of 742 signal pins
  without a label;
- the four models (slow, fast and their early views) with 757 pins each,
  no LEF pin missing;
- the four standalone constraint files read back with no warning or error;
- 0 of 124 model figures outside 5.0 ps of flat timing, the largest
  difference 0.01 ps.

The spoiled views (tests/cases/handoff_spoiled.tcl) failed the check as
they must, with 4 failures and 31 of 124 figures outside 5 ps, and the
early-view generator stopped on the partial arrivals of
tests/cases/handoff_arrivals_partial.txt. The fronthaul and clock figures
of the views are those of the Integration Notes, sections 3 and 4.

5 What was not run or stays open
================================

- The clones have no ../shared/lock, so the lock check was not applicable
  in either run; ``signoff lock`` in the working checkout gives LOCK PASS.
- The bench's twelve runs took 44.2 s together inside the sign-off run of
  ``make signoff`` and 53.3 s inside the first release run, each beside
  other work, over the 40 s that the sign-off command asks for. They took
  35.5 s in the second release run, alone, and 31.6 s in CI of ad90c80.
- The rtl check's proof takes about 2,240 to 2,400 s on this block. With
  patience 8 it has twice that; a run beside heavy load was not tried
  again.
- Flat timing across a hierarchy does not apply (one flat block).
- The other open items are those of the README.
