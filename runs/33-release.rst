Run 33: release runs of both M1 configurations, and CI (release 1.2)
====================================================================

In the clean checkout of run 32 (commit f8ff303), after its ``make
signoff``, with the locked limits beside it:

::

   signoff run signoff/gavdos_lin_m1.toml -D base=build/pnr -D m1=build/m1 --release
   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gavdos_lin-m1: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/gavdos_lin_revb_m1.toml -D base=build/m1 -D revb=build/revb_m1 --release
   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gavdos_lin-revb-m1: 31 passed; not applicable: rebuilt, levels, faults

Both report.json files give verdict PASS, release true and an empty
not_run list, with setup +0.686 ns and hold +0.107 ns. Each took 23 minutes.
Nothing is open: signoff/pending does not exist and tb/pending is empty.

As in release 1.1, a release run of a design of over 10,000 cells leaves
the kit's extra DRC rules out (590 rules ran, against 862 in the whole
runs). The whole runs of both M1 configurations in run 32 ran them and
passed. Metal density was not checked.

The base and revision B keep their release 1.1 release runs (run 27). Their
layouts, rebuilt in run 32, passed their record checks against run 25.

CI
--

``.ci/run`` on a clean clone of commit f8ff303 with an empty environment
(``env -i``, a new empty HOME) passed its 15 steps in 4 min 14 s, while run
32 ran on the same machine. The new step ``ci-m1-bench`` applied
``eco/m1.patch`` to 7 files with no offset or fuzz and passed the design and
bench checks of ``gavdos_lin-m1`` on the patched copy (73 s). The lock check
was not applicable in that clone, which held no locked copy beside it.

On a clean clone of commit 51da12c, the last of this release but for its
records, ``.ci/run`` passed again in the same way, 15 of 15 in 4 min 9 s.
