Run 55: metal fill and the kit's density rules
==============================================

Releases 2.1 and 3.0 carried no metal fill, and their sign-off ran without
the kit's density rules. We added fill as the last stage of the layout
(flow/density_fill.tcl, after 5_final) and turned the density rules on in
all four sign-off configurations. Every DEF through 5_final of both products
and both revisions stayed byte-equal to runs 46 and 52 (2ac937f3...,
df8044cb..., 012b60d5..., f394bbf2...), so the stage changes nothing that
sign-off had already passed.

Which fill
----------

The kit offers two means: the platform's density fill, which writes fill
shapes into the database, and the kit's KLayout filler, which adds them to
the GDS alone. We took the platform's density fill, because the fill then
lies in the DEF that sign-off reads, so its routing check traces the fill for
shorts against every wire, revision B is filled from its own database in the
same stage, and the router's extraction can time the layout with the fill.
The KLayout filler fills only inside a seal ring, which a block has none of.
TopMetal2 belongs to the chip and gets no fill.

Density with the platform's own rules
-------------------------------------

The first try filled the mainline's base with the platform's rules unchanged
(5 x 2 µm shapes, 1.2 µm apart and 1.0 µm from wires). Sign-off's drc with
the density rules, on that GDS::

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
        for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 400.00) ...
   fail rule/M3.j, M3Fil.h (7 windows), M4.j, M4Fil.h (4 windows), M5.j
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - worst 800 µm window
     - kit's limits
   * - Activ, GatPoly
     - 38.0 %, 25.3 %
     -
     - 35 to 55 %, at least 15 %
   * - Metal1
     - 39.8 %
     - 36.0 %
     - 35 to 60 %, window 25 to 75 %
   * - Metal2
     - 27.2 %
     - 21.0 %
     - same
   * - Metal3
     - 27.6 %
     - 21.6 %
     - same
   * - Metal4
     - 31.2 %
     - 22.7 %
     - same
   * - Metal5
     - 33.6 %
     - 27.6 %
     - same
   * - TopMetal1
     - 35.3 %
     - 35.2 %
     - 25 to 70 %

The failing windows lie over the lanes, where the routing leaves gaps too
narrow for a 5 x 2 µm shape 1.0 µm from each wire. Activ, GatPoly and
Metal1 pass without fill of their own, from the cells and the filler and
decap cells, so no Activ or GatPoly fill is added.

Denser shapes
-------------

The kit's fill rules allow shapes of 1 to 5 µm, 0.42 µm apart and 0.42 µm
from a wire (main rules MFil.a2 and MFil.c, extra rules MFil.a1 and MFil.b).
We wrote the rules from the platform's file with other shapes and spaces on
Metal2 to Metal5 (flow/fill_rules.tcl, settings) and measured each trial's
densities on its GDS with a KLayout script in the work folder, which gave the
same figures as the density deck on the first try.

.. list-table::
   :header-rows: 1

   * - trial, Metal2 to Metal5
     - mainline Metal2 / Metal3, global and worst window
     - derivative Metal2 / Metal3, global and worst window
   * - platform's rules
     - 27.2 / 27.6 %, 21.0 / 21.6 %
     - not run
   * - 5, 3, 1.5 µm squares, 0.6 µm apart and from wires
     - 41.0 / 37.5 %, 31.6 / 30.1 %
     - 34.8 / 33.5 %, 28.8 / 26.8 % (fails)
   * - same, 1.0 µm from wires
     - 38.5 / 34.8 %, 28.8 / 28.1 % (fails)
     - 32.1 / 30.7 % (fails)
   * - 5, 2, 1 µm squares, 0.5 µm apart, 0.42 µm from wires
     - 45.5 / 41.8 %, 35.8 / 33.8 %
     - 39.4 / 37.6 %, 34.3 / 33.0 %

The derivative's denser logic needs the smallest shapes on Metal2 and Metal3.
Metal4 and Metal5 reach 42 % with the 5, 3 and 1.5 µm squares at 0.6 µm,
which keep the fill further from the clock trunks. Both products take the
same rules.

Timing with the fill
--------------------

Sign-off's extraction leaves the fill out: revision B's slow-corner SPEF
held 551.070 pF of net capacitance with the fill and without it (sign-off
slack of revision B with the fill: +0.100 ns, as in run 46). The router's
extraction does see it (563.1 pF without and 577.9 pF with the platform's
own fill on the mainline's base), so the fill stage now times every layout
with the router's extraction before and after filling, by class of endpoint.

With the fill 0.42 µm from every wire, revision B's corr outputs at 3.9 ns
lost 0.087 ns, and the derivative's worst path 0.059 ns. The fill's cost is
the capacitance it adds beside a wire and over it, so the wires of every path
within 0.25 ns of failing, timed without the fill, now keep it 1.5 µm away
on their own layer and on the metal layers next to it. TopMetal1 stays out
of this keep-out, so that its fill follows the supply straps alone and
revision B's TopMetal1 fill equals the base's, which sign-off's frozen check
compares (against the unfilled base it failed with "layer/TopMetal1: 1
changes: fill"; against the filled base it passed 9 of 9 on both revision B
levels).

.. list-table::
   :header-rows: 1

   * - layout, router's extraction
     - worst setup, no fill
     - fill at 0.42 µm everywhere
     - with the keep-out
   * - mainline base
     - +0.127 ns
     - +0.126 ns
     - +0.127 ns
   * - mainline revision B (corr at 3.9 ns)
     - +0.045 ns
     - -0.042 ns
     - +0.005 ns
   * - derivative base and revision B
     - +0.069 ns
     - +0.010 ns
     - +0.040 ns

With the platform's own rules, revision B had lost 0.041 ns on the same path,
so the keep-out brings the denser fill to the platform fill's cost there. The
derivative's remaining 0.029 ns comes from TopMetal1 fill over its west-edge
inputs, which cross the table column on Metal5; the TopMetal1 keep-out was
given up for the frozen check. Each layout's figures by class are in
reports/6_fill_summary.rpt of its build.

Clock figures with the fill (own script, router's extraction):

.. list-table::
   :header-rows: 1

   * - product
     - insertion
     - skew
     - SRAM advance
   * - mainline, without fill
     - 1.456 ns
     - 0.527 ns
     - 0.403 to 0.459 ns
   * - mainline, with fill
     - 1.488 ns
     - 0.541 ns
     - 0.410 to 0.467 ns
   * - derivative, without fill
     - 1.701 ns
     - 0.497 ns
     - 0.373 to 0.398 ns
   * - derivative, with fill
     - 1.734 ns
     - 0.506 ns
     - 0.379 to 0.402 ns

These clock figures were taken with the fill at 0.42 µm everywhere; run 56
gives those of the final fill. The fill slows the read registers' clock as
much as the SRAMs', so the derivative's advance did not fall under 0.368 ns,
and the tree was left as it is.

Not done
--------

The density deck and our own measurement take TopMetal2 as empty, so the
global TopMetal2 rule fails on every layout. The chip meets it
(tb/pending, integration notes).
