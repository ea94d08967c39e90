Run 48: release runs of release 2.1
===================================

In the clean clone of run 47, after its ``make signoff``, the release bars
were run on both configurations, revision B after the base, each with its
own output folder::

   signoff run signoff/gavdos_lin_170.toml --release --out build/signoff_release/gavdos_lin_170
   SIGNOFF PASS gavdos_lin_170: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/gavdos_lin_170_revb.toml -D base=build/pnr -D revb=build/revb --release \
     --out build/signoff_release/gavdos_lin_170_revb
   SIGNOFF PASS gavdos_lin_170-revb: 31 passed; not applicable: rebuilt, levels, faults

Both report.json files give verdict PASS, release true and not_run empty,
with the lock check passed against the locked 170 MHz limits, power goal
included. Every figure equals run 46's (power 40.428 and 40.464 mW, setup
+0.198 and +0.100 ns, hold +0.070 and +0.119 ns). As in earlier releases, the
release runs leave out the kit's extra DRC rules, which the whole runs of
runs 46 and 47 ran and passed. The base's run took about 29 minutes and
revision B's about 27.
