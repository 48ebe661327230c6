====================
Release 1.1 Record
====================

Release 1.1 is release 1.0.1 with interrupt cause 8, RXC_CLIP, added by a
functional ECO on its routed block. Its latest build is run 016
(runs/016_release_1_1.rst): one ``make signoff`` in a clean clone that
built the base from synthesis, applied the ECO and ran both sign-offs.
Release 1.1 is not signed off. Run 016's sign-off of the ECO'd block
failed the electrical check on signal slew (8 pins on 2 nets, worst
0.3634 ns against 0.32 ns at SS). The apply step's repair after its moves
(commit 8d07e3b) is the fix: in a trial on run 014's base it passed
electrical, slack, frozen and lvs, without a full sign-off run (section 3). The base stays release 1.0.1, which passed again
in the same run.

1 How it was built
==================

.. code-block:: text

   git clone <project> txnc && cd txnc
   ln -s /var/cache/<empty folder> build
   HOME=$(mktemp -d) make signoff THREADS=10     # base, ECO, both sign-offs, project steps

The clone was made at commit 7a8c977 and fast-forwarded to b919ada while
its base was in detailed routing, before any ECO stage began. Between the
two commits only flow/eco_apply.tcl changed, which no stage of the base
reads. The stage times are in runs/016_release_1_1.rst, section 3. The
base's final DEF equals run 014's line for line (comment, date and
design-name lines left out of the comparison).

2 Sign-off
==========

See runs/016_release_1_1.rst, section 4, for the checks as printed.

3 What was not run or stays open
================================

- Electrical (signal slew) of release 1.1 fails in run 016. The fix of
  commit 8d07e3b was applied and routed in run 015's clone, where
  electrical 13 of 13, slack 42 of 42, frozen 5 of 5 and lvs 7 of 7
  passed
  (runs/016_release_1_1.rst, section 5); no full sign-off run was made of
  it.
- ``signoff run --release`` of release 1.1 was not run, since the first
  run did not pass, and runs/signoff.csv has no row for release 1.1.
- The release was not built again from a clean clone after the fix.
