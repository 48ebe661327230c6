====================
Release 1.0 Record
====================

Release 1.0 is the routed block of run 010: RTL of commit f3972e7, flow of
commit 2d3afad up to routing and the ECO of commit 21093e0, built in a clean
clone, with the empty pending list and the recorded figures of commit
b302053. The block is signed off: ``SIGNOFF PASS`` in the record run and in
``make signoff``. The release bars (``--release``) fail on one check, rtl
(section 2).

Two earlier records of release 1.0 stood on other commits. The first named
the routed block of run 008, whose stages had been run one by one in the
working checkout (tag on 9ffd2df); the second, run 009, was built from a
clean clone but failed one check, electrical, on the signal slew of two
nets (tag on 9a33b47). The tag v1.0 was moved each time to the commit of
the record that replaced it.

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
   make gds THREADS=8 TXNC_ECO_REPAIR=0   # run 009's final stage and GDS, 11 min 32 s
   git pull                               # to b302053: swap ECO, pending list emptied
   make gds THREADS=8                     # run 010: final stage with the ECO, 14 min 2 s
   signoff run signoff/txnc.toml --record -j 12
   make handoff THREADS=4
   make signoff THREADS=12
   signoff run signoff/txnc.toml --release -j 4 --out build/signoff_release

The commits pulled after ``make place`` change no file that synthesis or
placement reads (the clone's netlist and placed database have the checksums
of run 008), and those pulled after run 009 change only the final stage's
ECO, the sign-off script and records; make redid the final stage alone,
from the same routed database. Building the release in three pulls, and
finishing run 009 with the ECO's repair off, are the departures from a
single ``make signoff``.

2 Sign-off
==========

``signoff run signoff/txnc.toml --record -j 12`` took 31 min 41 s and gave
``SIGNOFF PASS txnc: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. Its 14 figures equal those that run 009
recorded, so runs/signoff.csv is unchanged. Then ``make signoff
THREADS=12`` in the clone gave:

``SIGNOFF PASS txnc: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`` in 35 min 2 s, with the record check passing 16
of 16 figures against runs/signoff.csv, and the project's routed check
(with the ECO's spoiled report), skew schedule, scan shift simulation and
four-state check passing beside it (5 of 5 steps; excerpt in
RELEASE_1.0_signoff.txt). The static drop read 2.85% on VDD and 2.35% on
VSS against 3% per rail.

``signoff run signoff/txnc.toml --release -j 4 --out build/signoff_release``
was run beside ``make signoff`` and CI. It failed one check under the
release bars, which the two runs above passed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4935 s
     fail registers: 2199 of 17505 registers' next states differ from the RTL:
       u_rls.u_mac.addend0_i[21], u_rls.u_mac.trip_early, cfg_delay, cfg_delta,
       cfg_lambda_shift and 2194 more
     fail macros: 2 of 761 macro inputs differ from the RTL:
       u_rls.u_model_matrix.u_macro/wclk, u_rls.u_filter_matrix.u_macro/wclk
     note: 163 registers of the RTL have no partner (u_core_regs.select[2], cfg_delay[6], ...)
     note: 83 registers of the final netlist have no partner (u_core_regs.cfg_delay[0], ...)

Every other check passed, and the run ended in 87 min 42 s with
``SIGNOFF FAIL txnc (not signed off): 27 passed; failed: rtl; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. The names without a partner
differ by hierarchy (cfg_delay in the RTL against u_core_regs.cfg_delay in
the netlist, and u_core_regs.acknowledge_rdata unmatched), which points
first at how the release run pairs registers, as the rtl check's first
fault did (runs/008_rtl_names.txt); it was not diagnosed. Under the
release bars the block is therefore not released clean, and the row stays
open in the README.

``make handoff THREADS=4`` (19 min, run between the record run and
``make signoff``, since both read the sign-off parasitics) rebuilt the views
from this block. Its read-back check failed on one item, as in runs 008
and 009: 29 of 124 model figures lie more than 5 ps from flat timing, all
early clock-to-output (up to 11.9 ps at the fast corner and 20.4 ps at the
slow one, on scan_out and on the apb, rxc and fho groups), because
write_timing_model writes one value per arc, the late one. Every other
item passed. The top must time output hold on the netlist and SPEF of the
hand-off, not on the models.

3 Open rows
===========

signoff/pending is empty. Open, and listed in the README: the rtl check
under the release bars (section 2), the ECO's buffer route on the full
block, and the hand-off models' early clock-to-output.
