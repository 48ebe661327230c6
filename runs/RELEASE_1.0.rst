====================
Release 1.0 Record
====================

Release 1.0 is the routed block of run 010: RTL of commit f3972e7, flow of
commit 2d3afad up to routing and the ECO of commit 21093e0, built in a clean
clone, with the empty pending list and the recorded figures of commit
b302053. The block is signed off: ``SIGNOFF PASS`` in the record run and in
``make signoff``. The release bars (``--release``) fail on one check, rtl
(section 2), on a reading of the RTL that only those bars make (section
3). Its hand-off views are those of run 011 (commit 0a5d62b), which added
an early timing view per corner; the block itself is unchanged by it.

Two earlier records of release 1.0 stood on other commits. The first named
the routed block of run 008, whose stages had been run one by one in the
working checkout (tag on 9ffd2df); the second, run 009, was built from a
clean clone but failed one check, electrical, on the signal slew of two
nets (tag on 9a33b47). The tag v1.0 was moved each time to the commit of
the record that replaced it. It stood on 7a17830 for run 010's record, and
moved to the commit that records run 011's views, run 012's trial and the
fresh-clone CI run of that commit, since the hand-off views are part of the
release.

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
applicable: lock, frozen, antenna, rebuilt, levels, faults``. Under the
release bars the block is therefore not released clean, and the row stays
open in the README, with a reason that lies with the command (section 3).

``make handoff THREADS=4`` (19 min, run between the record run and
``make signoff``, since both read the sign-off parasitics) rebuilt the views
from this block. Its read-back check failed on one item, as in runs 008
and 009: 29 of 124 model figures lie more than 5 ps from flat timing, all
early clock-to-output (up to 11.9 ps at the fast corner and 20.4 ps at the
slow one, on scan_out and on the apb, rxc and fho groups), because
write_timing_model writes one value per arc, the late one. Every other
item passed. The views were built again after the release with an early
view per corner (run 011, commit 0a5d62b, runs/011_handoff.rst), and the
check then passed with 124 of 124 figures within 0.01 ps of flat timing.

3 The rtl check under the release bars
======================================

What the release run did differently was read from its own folder
(build/signoff_release/rtl of the clone) against that of ``make
signoff`` (build/signoff/txnc/rtl):

- Both runs read the RTL as written, with Yosys's Verilog reader and with
  read_slang (folders read_verilog-written and read_slang-written). Only
  the release run read it a third way (read_slang-optimised, begun about
  an hour after the other two): flattened, then ``synth -run coarse:fine``
  and ``opt -full``, which recode state machines, fold registers into
  memories and merge or drop registers, and ``rename -enumerate``. Its
  report and points.txt come from that reading.
- The same reading, repeated in a scratch folder with the script from
  that folder, on the same RTL, holds 16,141 registers, against 17,623 in the
  read_slang-written reading and 16,675 in the final netlist. 5,051
  registers of the written reading have none of their names left in it
  (split_rows_q of every multiplier, the RLS vectors' u, g, w and k
  arrays, the datapath's stage_d registers among them), and 122 of its
  registers carry only enumerated names.
- Names alone do not explain the list: u_smp_out.write_binary[0] and
  cfg_delay keep their names in all three readings and are still listed
  without a partner or as differing. The rtl item's text ("next states
  differ") therefore reports registers that the command could not pair,
  and the registers that they feed, in that reading; the same netlist and
  RTL, read as written, pass every item in the record run and in ``make
  signoff`` (17,773 of 17,777 next states proved, the other 4 resting on
  64 random runs without a difference).
- The release run's proof used ABC with a conflict limit of 100 (abc.log),
  the normal runs 3,000, and its report has no random item. Whether the
  release bars refuse the 4 points that rest on random runs
  (u_datapath.u_model.gen_lane[0].sum_i and sum_q, bits 0 and 1), and
  turn to the third reading for that reason, the command does not say;
  it was not tested.

The fault is taken to lie with the command, since its third reading
loses the pairing that its other two readings prove. It is an open row
with the reason 'tool:' in the README. It cannot stand in signoff/pending,
because the command requires a row under which nothing fails to be
removed, and the same check passes in every run without the release
bars. What stands in is the same command's rtl check without the release
bars, which passes 7 of 7 on this block; the project writes no
equivalence check of its own, since that would repeat a check that the
command makes.

4 Open rows
===========

signoff/pending is empty. Open, and listed in the README: the rtl check
under the release bars (section 3, reason 'tool:'), and the ECO's buffer
route on the full block. The hand-off models' early clock-to-output, open
at the release, has early views since commit 0a5d62b (runs/011_handoff.rst).
