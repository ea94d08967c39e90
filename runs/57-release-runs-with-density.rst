Run 57: release runs of both products with the density rules
=============================================================

``signoff run --release`` ran on all four levels in the working build, whose
DEFs and GDS files equal those of run 56 (same sha256 of every 6_fill.def),
two at a time and each with its own --out under build/release. A release
takes no open row, so the global TopMetal2 density that tb/pending lists
fails it::

   FAIL  drc          3 of 4 items passed, 1346 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (922.08, 580.23) in gavdos_lin [open: TopMetal2 belongs to the chip ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL gavdos_lin_170c (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - failed
   * - ``gavdos_lin_170``
     - SIGNOFF FAIL, release true, nothing left unrun
     - 29
     - drc, on TM2.c alone
   * - ``gavdos_lin_170-revb``
     - SIGNOFF FAIL, release true, nothing left unrun
     - 30
     - drc, on TM2.c alone
   * - ``gavdos_lin_170c``
     - SIGNOFF FAIL, release true, nothing left unrun
     - 29
     - drc, on TM2.c alone
   * - ``gavdos_lin_170c-revb``
     - SIGNOFF FAIL, release true, nothing left unrun
     - 30
     - drc, on TM2.c alone

Every other check passes at the release bars, the density deck's other
rules among them. No release of 2.2 or 3.1 is therefore signed off. The
block cannot meet the rule, because TopMetal2 belongs to the chip. The first two release runs,
started beside run 56's whole runs, took the machine's memory down to 2 GB
and were stopped; the runs above were made after them.
