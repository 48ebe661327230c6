======================
Release 1.2.1 Record
======================

Release 1.2.1 is the routed block of run 021
(runs/021_release_1_2_1_clock_eco.rst): the RTL of commit ebc2c0c, built
from synthesis to detailed route in a clean clone (run 020,
runs/020_release_1_2_1.rst), and finished by the flow of commit 7590e6e,
whose finishing stage split one clock tree net and added hold buffers on
the routed block. Its one RTL change from release 1.2 makes REFIT_MODE 2
take model refits after a stream restart until one swaps, so that a
tripped model refit no longer leaves the estimate held while REFIT_EN is
set. It is signed off: ``SIGNOFF PASS txnc: 27 passed`` in ``make signoff``
with all six project steps passed, and ``SIGNOFF PASS txnc: 28 passed``
under the release bars (``--release``), with the hand-off views built and
read back. A git tag does not travel with the repository as it
lands, so this record names commits only.

1 How it was built
==================

A clean clone of the repository was made at commit ebc2c0c under
/var/cache, with build/ a link to an empty folder beside it, and ``make gds
THREADS=10`` built the block there (run 020). The clone was then pulled to
c07bdeb, where ``make signoff`` failed on the clock tree (check_routed) and
the rtl check, and to 7590e6e, whose changes touch only inputs of the
finishing stage. ``make signoff THREADS=10`` there found every stage stamp
up to detailed route equal, redid the finishing stage and the GDS, and
passed. The record rows that it wrote were committed at 8dbd84d, with the
pending rows removed, and the clone was pulled there for the release bars
and the hand-off views, which read no file that those commits changed.

.. code-block:: text

   git clone <project> txnc && cd txnc                      # at ebc2c0c
   ln -s /var/cache/<empty folder> build
   make gds THREADS=10                                        # run 020, 4 h 7 min
   git pull --ff-only                                         # to 7590e6e
   make signoff THREADS=10                                    # run 021, 81 min
   git pull --ff-only                                         # to 8dbd84d
   signoff run signoff/txnc.toml --release -j 10 --out build/signoff_release
   make handoff THREADS=4                                     # beside the line above

The stage table of the build from synthesis to detailed route is that of
runs/020_release_1_2_1.rst, section 1; the finishing stage of run 021 took
39 minutes (runs/021_release_1_2_1_clock_eco.rst, section 2).

The following table gives the runs after the build.

=====================================  ==========  ===================================
Run                                    Wall time   Result
=====================================  ==========  ===================================
``make signoff THREADS=10`` (7590e6e)  81 min      SIGNOFF PASS txnc: 27 passed; 6 of
                                                   6 project steps
Release bars (8dbd84d), beside         33 min 22   SIGNOFF PASS txnc: 28 passed;
``make handoff`` in its first 16 min   s           record 16 of 16
``make handoff THREADS=4`` (8dbd84d)   15 min 36   HANDOFF_CHECK PASS; the spoiled
                                       s           views fail (4 failures)
=====================================  ==========  ===================================

The hand-off views have the following SHA-1 (first 20 hexadecimal digits).

====================  ====================
File                  SHA-1
====================  ====================
txnc.gds              3c052bddce114734c64d
txnc.lef              dd2ad35a00e13ca70004
txnc.v                31b8be6b01f681864cdc
txnc_slow.lib         629f3fdae3992d2c006b
txnc_slow_early.lib   957c8160b53052896a64
txnc_fast.lib         24a558fc8c3f52d5d792
txnc_fast_early.lib   facce373f596356bfecf
====================  ====================

``make handoff`` copied runs/skew_schedule.csv as it stood at 8dbd84d,
which was still run 019's schedule. The schedule of run 021's block,
written by its sign-off step, was committed to runs/skew_schedule.csv
afterwards and copied into the hand-off folder in its place (section 4).

2 Sign-off
==========

The sign-off run inside ``make signoff`` (``-j 10 --record``) printed
``SIGNOFF PASS txnc: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` and wrote the 14 figures of txnc to
runs/signoff.csv (commit 8dbd84d). runs/021_signoff_summary.txt holds its
check lines, and runs/021_release_1_2_1_clock_eco.rst, section 3, its
figures. The project's six steps of scripts/signoff.sh all passed: the
sign-off step (on the line ``SIGNOFF PASS``), check_routed (clk_core skew
53.9 ps, insertion delay 312.7 ps), the skew schedule, the scan shift
simulation on all 12 chains, and the four-state check on the routed and
the synthesized netlists (1,140 checks, 0 unknown).

3 Release bars
==============

``signoff run signoff/txnc.toml --release -j 10 --out
build/signoff_release`` at 8dbd84d, beside ``make handoff THREADS=4`` for
its first 16 minutes, printed ``SIGNOFF PASS txnc: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``
(runs/RELEASE_1.2.1_signoff.txt). The record check passed 16 of 16 figures
against the rows of commit 8dbd84d, each equal to its recorded value. Its
rtl check used the two written readings of the RTL only: the proof ran
1,730 s (17:47:49 to 18:16:39 by the files of the check's folder), with
points.txt empty, and the check passed 6 of 6 items after 1,829 s. Setup
slack was +10.3 ps at SS and hold +3.7 ps at FF, as in ``make signoff``.
Mutants caught 28 of 30 and 17 of 20 in control (93.3% and 85.0%),
coverage was 99.888% of lines and 99.891% of branches, and the bench's
twelve runs took 26.2 s together.

4 Hand-off views
================

``make handoff THREADS=4`` ran on run 021's block and the parasitics that
the sign-off run inside ``make signoff`` extracted
(build/signoff/txnc/parasitics), beside the first 16 minutes of the
release run. Each corner's model and its early view were written in an
OpenROAD session of their own, from the implementation constraints
without set_driving_cell. The read-back check printed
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
of the views are those of the Integration Notes, sections 3 and 4, marked
run 021. The hand-off folder's skew_schedule.csv was replaced by the
committed schedule of run 021 after the run, with ``cp
runs/skew_schedule.csv build/handoff/``; no other file of the folder was
changed.

5 What was not run or stays open
================================

- The clone has no ../shared/lock, so the lock check was not applicable
  in either run.
- The clock tree of release 1.2.1 was mended on the routed block, not by
  the tree builder: a rebuild from the clock tree on gives the same slow
  net, which the finishing stage splits again (README, open items).
- Flat timing across a hierarchy does not apply (one flat block).
- The other open items are those of the README.
