====================
Release 1.1 Record
====================

Release 1.1 is release 1.0.1 with interrupt cause 8, RXC_CLIP, added by a
functional ECO on its routed block. It is run 017
(runs/017_release_1_1.rst): one ``make signoff THREADS=10`` in a clean
clone at commit 9760120 that built the base from synthesis, applied the ECO
(356 cells added, none removed, resized or moved; 489 nets routed again),
and signed off both releases: ``SIGNOFF PASS txnc-rxc_clip: 28 passed`` and
``SIGNOFF PASS txnc: 28 passed``. Under the release bars, ``signoff run
signoff/txnc_rxc_clip.toml --release`` gave ``SIGNOFF PASS txnc-rxc_clip:
29 passed``, record 16 of 16. Release 1.1 is signed off.

Run 016 (runs/016_release_1_1.rst), the build before it, failed signal slew
at 8 pins on two nets; the repair after the apply step's moves (commit
8d07e3b) is what changed.

1 How it was built
==================

.. code-block:: text

   git clone <project> txnc && cd txnc                  # at 9760120
   ln -s /var/cache/<empty folder> build
   HOME=$(mktemp -d) make signoff THREADS=10              # base, ECO, both sign-offs, project steps
   git checkout runs/signoff.csv && git pull --ff-only    # to 52923e8: the record rows
   signoff run signoff/txnc_rxc_clip.toml --release -j 10 --out build/signoff_release_rxc_clip
   make handoff-eco THREADS=4

``make signoff`` took 4 h 42 min 07 s at a peak of 43.0 GB (the base's
detailed route). Its first sign-off of release 1.1 ran with ``--record``
and wrote the 14 figures of txnc-rxc_clip to runs/signoff.csv, committed
as 52923e8. The commits pulled after it change checks, records and that
file, which no stage of the flow reads. The base's final DEF equals run
016's line for line (comment, date and design lines left out), which
equalled run 014's.

2 Sign-off
==========

runs/017_signoff_summary.txt holds the check lines of both sign-offs as
printed, and runs/017_release_1_1.rst, sections 2 to 5, the figures.

3 What was not run or stays open
================================

- lock is not applicable in the clone (no copy of the specification's
  lock); ``signoff lock`` in the working checkout gave LOCK PASS.
- The four-state check on the netlists of both releases fails, the known
  pessimism of the gate-level simulation (README, section Open).
- Each ECO route's first round leaves one marker beside u_apb's new cells;
  the second round is clean. The cause was not traced.
