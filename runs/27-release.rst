Run 27: release runs (release 1.1)
==================================

In the clean checkout of run 26 (commit 6db51fa), after ``make signoff``
had built both layouts, ``signoff run --release`` ran on both
configurations, each with its own output folder, with the locked limits
beside the checkout so that the lock check compared them. A release run
compares the figures with runs/signoff.csv and cannot write it.

::

   signoff run signoff/gavdos_lin.toml --release --out build/release/gavdos_lin
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gavdos_lin: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

   signoff run signoff/gavdos_lin_revb.toml --release --out build/release/gavdos_lin_revb
   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gavdos_lin-revb: 31 passed; not applicable: rebuilt, levels, faults

Both report.json files give verdict PASS with release true and an empty
list of checks not run. Nothing was open: tb/pending is empty and there is
no signoff/pending. A release run of over 10,000 cells leaves the kit's
extra DRC rules out, as the sign-off command's documentation on decks says;
the whole runs of run 26 ran them with the main rules and passed (drc 3 of
3 on both revisions). These runs are release 1.1.

CI
--

On a second clean clone of commit 6db51fa, ``.ci/run`` ran with an empty
environment (PATH only, HOME empty, CI set). It passed in 2 minutes 32 s:

::

   14 passed, 0 failed

   real	2m31.893s
