Run 54: release runs of the compact derivative
==============================================

``signoff run --release`` on both configurations of the derivative, on the
layouts of run 52 (equal to those of run 53's clean clone)::

   SIGNOFF PASS gavdos_lin_170c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170c-revb: 31 passed; not applicable: rebuilt, levels, faults

report.json of both gives verdict PASS, release true and nothing under
not_run. tb/pending and signoff/pending are empty, so nothing is open. The
figures equal run 52's (setup +0.195 ns, hold +0.121 ns, 39.33 and
39.38 mW, die 2,140,074 µm², no ECO cell touched).
