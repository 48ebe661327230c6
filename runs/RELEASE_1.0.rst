====================
Release 1.0 Record
====================

Release 1.0 is the routed block of run 009: RTL of commit f3972e7, flow of
commit 2d3afad, built in a clean clone, with the pending list and recorded
figures of commit e30406d. The block is not signed off: one check,
electrical, misses on the signal slew of two nets.

An earlier record of release 1.0 named the routed block of run 008, whose
stages had been run one by one in the working checkout, and the tag v1.0
stood on commit 9ffd2df. That did not meet the release's definition (one
``make signoff`` from a clean clone), so the release was built again as run
009 and the tag v1.0 was moved to the commit of this record.

1 How it was built
==================

A clean clone of the repository was made at commit 9ffd2df under
/var/cache, with build/ a link to an empty folder beside it. The commands
were:

.. code-block:: text

   make place THREADS=8                   # at 9ffd2df: 28 min 54 s
   git pull                               # to 2d3afad: clock tree hooks, skew plan
   make grt THREADS=8                     # clock tree 14 min 45 s, global route 15 min
   make gds THREADS=6                     # detailed route 113 min; ECO route stopped
   make gds THREADS=8 TXNC_ECO_REPAIR=0   # final stage and GDS, 11 min 32 s
   git pull                               # to 79bb6cf: pending list emptied
   signoff run signoff/txnc.toml --record -j 12
   git pull                               # to e30406d: recorded figures, pending row
   make signoff THREADS=12
   make handoff THREADS=4

The commits pulled after ``make place`` change no file that synthesis or
placement reads, and the clone's synthesized netlist and placed database
have the same checksums as those of run 008. The hold ECO's route was
stopped in its second pass for the session's time, and the final stage was
run again with the ECO's repair off (009_closure.rst, section 2); that step
is the one departure from a single ``make signoff``.

2 Sign-off
==========

``signoff run signoff/txnc.toml --record -j 12`` gave ``SIGNOFF FAIL`` with
26 checks passed and electrical failed (009_signoff_summary.txt). With that
miss listed in signoff/pending (commit e30406d), ``make signoff THREADS=12``
in the clone gave:

``SIGNOFF OPEN txnc (not signed off): 27 passed; open: electrical`` in 36.5 min, with the
record check passing 16 of 16 figures against runs/signoff.csv, and the
project's routed check, skew schedule, scan shift simulation and four-state
check passing beside it (5 of 5 steps; excerpt in RELEASE_1.0_signoff.txt).
``make handoff THREADS=4`` rebuilt the views from this block; its read-back
check failed on one item, as in run 008: 29 of 124 model figures lie more
than 5 ps from flat timing, all early clock-to-output (up to 9.6 ps at the
fast corner), because write_timing_model writes one value per arc.

``--release`` was not run, because the block is not signed off.

3 Open rows
===========

The open row and its figure are given in the following table.

==========================  =====================================================
Row                         Figure (run 009)
==========================  =====================================================
txnc:electrical:slew/*      332.2 ps at SS (2 pins) and 325.7 ps at FF (14 pins)
                            against 320 ps, on two signal nets
==========================  =====================================================
