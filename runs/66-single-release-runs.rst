Run 66: release runs of the derivative with one residual table
===============================================================

``signoff run --release`` on both configurations, in the working build,
whose filled DEF and GDS files equal those of the clean checkout of run 65
(DEF bytes equal, GDS hashes with dates zeroed equal)::

   signoff run signoff/gavdos_lin_170m.toml --release
   SIGNOFF PASS gavdos_lin_170m: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/gavdos_lin_170m_revb.toml -D base=build/single/pnr -D revb=build/single/revb --release
   SIGNOFF PASS gavdos_lin_170m-revb: 31 passed; not applicable: rebuilt, levels, faults

Both report.json files give release true and nothing unrun. The release
runs leave out the kit's extra DRC rules, as sign-off does for a release of
over 10,000 cells, and run the record check against runs/signoff.csv, which
passed with every figure equal. The density configurations are not release
configurations: their TM2.c item stays open in tb/pending.
