Run 32: make signoff from a clean checkout (release 1.2)
========================================================

A fresh clone of commit f8ff303, with an empty build folder and the locked
limits beside it, ran ``make signoff`` with an empty HOME and the default
THREADS of 4 on the project's build machine (15 cores, 47 GB). It
synthesized the frozen base RTL, built the base, revision B, M1 and revision
B on M1 through GDS, built M1's reference netlist and a fresh synthesis of
the patched RTL, and then ran the five groups side by side. In that commit
the whole sign-off runs took turns on two slots.

::

   === m1-reference-equivalence  (M1's proofs)
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   --- m1-reference-equivalence: 2512 s
   === m1-synth-comparison
   EQUIVALENT (mode strict)
   === m1-synth-comparison-case
   base_netlist: rejected
   3 passed, 0 failed
   === signoff-run  (base)
   PASS  lock         2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gavdos_lin: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --- signoff-run: 2535 s
   10 passed, 0 failed
   === revb-signoff-run  (revision B)
   make[2]: *** [eco/eco.mk:54: revb-signoff-run] Error 137
   --- revb-signoff-run: 1392 s
   --- revb-equivalence: 2313 s
   failed: revb-signoff-run
   8 passed, 1 failed
   === revb-m1-equivalence  (revision B on M1)
   --- revb-m1-equivalence: 2314 s
   PASS  frozen       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gavdos_lin-revb-m1: 31 passed; not applicable: rebuilt, levels, faults
   --- revb-m1-signoff-run: 1768 s
   XOR PASS: no layer below Metal1 differs (36 layers compared, 14 differ on the metal stack)
   9 passed, 0 failed
   === m1-equivalence  (M1)
   --- m1-equivalence: 2299 s
   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gavdos_lin-m1: 31 passed; not applicable: rebuilt, levels, faults
   --- m1-signoff-run: 1951 s
   Spare cells used: 85 of the 85 in the cone table; 563 logic spares free
   XOR PASS: no layer below Metal1 differs (36 layers compared, 10 differ on the metal stack)
   xor_cell_moved: rejected (XOR FAIL: layers below Metal1 differ: Activ.drawing 1/0, ...)
   12 passed, 0 failed
   sign-off groups: 4456 s, exit 2
   real	77m0.989s

Revision B's whole sign-off run was killed by the kernel for memory at
1,392 s (exit 137, ``Out of memory: Killed process 11592 (python3) ...
anon-rss:6617376kB`` in the kernel log). At that time the base's and
revision B's runs were both in their DRC, whose rule decks ran as a dozen
KLayout processes of 1.4 to 3.0 GB each, beside three proofs of about 2 GB
each. Every other step of the five groups passed: 42 of 43.

Revision B's sign-off run was then run again in the same clone (``make
revb-signoff-run``). A first attempt beside the two release runs of run 33
was stopped when free memory reached zero, and the second ran alone after
them (24 min 20 s):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 227 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gavdos_lin-revb: 31 passed; not applicable: rebuilt, levels, faults

So all 43 steps of the five groups passed, one of them on its second run.

Fix: ``make signoff`` now lets one whole sign-off run go at a time
(commit 937a73e), while the proofs and the short steps go on beside it. That
version was not run from a clean checkout. From the step times of this run
and of run 26 (whole runs of 19 to 20 minutes alone), we estimate it at about
90 minutes: four sign-off runs one after another, with the four proofs of
22 to 42 minutes beside the first two.

Where the time went: synthesis, the four layouts, the reference netlist and
the fresh synthesis took 2 min 46 s together (file times 19:32:54 to
19:35:40). The groups took 74 minutes. The longest steps were the base's
sign-off run (42 min, slowed by the load), the
reference proof (42 min), the three other proofs (38 to 39 min each) and
M1's and revision B on M1's sign-off runs (33 and 29 min). Under the same
load a proof took almost twice its 22 minutes alone (run 26).

Both M1 records passed (19 of 19), so the layouts rebuilt from a clean
checkout give run 30's and 31's figures within the record's tolerance, and
the base's record passed (18 of 18) against run 25. The lock check passed in
every run.
