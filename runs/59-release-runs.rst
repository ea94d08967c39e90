Run 59: release runs of the sign-off of record
==============================================

``signoff run --release`` ran on the four configurations of record in the
working build, one after another, each with its own --out under
build/release58. The working build's filled DEF and GDS pass
``make layout-hashes-check`` (all eight files equal to run 56's), so these
are the layouts of releases 2.2 and 3.1 that run 58 signed off from clean
checkouts, judged by the configurations of commit ``b6d9d43``::

   PASS  drc          3 of 3 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavdos_lin_170c: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - release, left unrun
     - time
   * - ``gavdos_lin_170``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - true, nothing
     - 2,399 s
   * - ``gavdos_lin_170-revb``
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, levels, faults
     - true, nothing
     - 1,475 s
   * - ``gavdos_lin_170c``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - true, nothing
     - 997 s
   * - ``gavdos_lin_170c-revb``
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, levels, faults
     - true, nothing
     - 1,063 s

Nothing is open in any of them: the TM2.c rows of tb/pending name only the
density configurations, which a release run of a configuration of record
does not read. Not applicable: frozen for a base (nothing is frozen), rebuilt
(no committed view is named), levels (one flat level) and faults (none
listed).

The first run, started beside run 58's two makes, was the third whole run on
the machine; the out-of-memory killer ended the two makes' revision B runs
instead of it (run 58). The other three ran with a raised out-of-memory
score, so that the release run would be the one ended first.

The mutant check's control draw differed between runs: beside survivor 8,
the residual wrapper's en_q, ``gavdos_lin_170`` left survivors 102 and 103
and ``gavdos_lin_170c`` survivor 102, within the bars (verification note,
Clock gating).
