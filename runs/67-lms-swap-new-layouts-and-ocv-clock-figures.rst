Run 67: the LMS swap mend, new layouts of every product, and clock figures with OCV
==================================================================================

Four faults were found in the signed-off releases 2.2, 3.1 and 4.0. Two are
in the LMS unit of both RTL sets: a pair whose ref_start rose at the edge of
a swap was counted but its four adds fell into the cycles in which the apply
shifted the accumulators out, and every swap, also one that applied nothing,
held the picks back for the sixteen shift cycles. The hand-off Liberty views
were timed with ideal clocks and without the extraction read back. The clock
figures took each sink midway between its early and late arrival, which is
the arrival without OCV. Commits ``4ef513b`` to ``7f1e0f7``.

RTL and directed tests
----------------------

A swap that applies nothing now clears the accumulators at its edge and
starts no apply, and a pair accumulated during an apply keeps its error and
starts its multiply after the last shift (specification, LMS unit, Apply).
The directed bench (tb/lms_swap_tb.sv) refused the RTL from before the mend
in all nine runs, for example::

   mainline_k3 pick_at_swap_apply: rejected (residual phase 0 bin 20 read
     0xfa8802bcffc7e29c, expected 0xf6b6ff78ffc7d2df)
   single_k3 swap_no_apply_spacing: rejected (LMS busy 1 after edges 4042
     to 4058, expected 0 (last ref_start at edge 4034, last swap at edge 4041))

and passes all nine on the mended RTL. The locked bench passed on both RTL
sets (CI's sign-off step). The gate activity check diverged at the ports
against release 2.0's run, since picks are no longer held after a swap that
applies nothing, so release 2.0's LMS unit gets the same change for that run
(tests/cases/release_2_0_lms_swap.patch). The release 2.0 proof leaves the
LMS unit out. Synthesis gives 41,686 cells for the compact derivative
against 40,956 before (sign-off's size check).

Layouts
-------

The new netlist gave every product a new placement and tree, and three
faults of the flow showed on the way:

- The mainline's tree stage moved SRAM clock pins onto a clock net that then
  had nine loads, over the Liberty fanout limit of 8 at the fast corner, and
  revision B's ECO, which holds the clock network, stopped on it
  (``clkbuf_leaf_7_clk``). A pin on a net over the limit now moves up once
  more, and a pin short of its advance moves up two levels where the net one
  level up is full (``e7e1358``). Leaving the pin on its leaf instead cost
  table 1's residual SRAM its advance (0.287 ns).
- The regions were sized from the units' areas on a 10 µm step. The
  interpolator's area moved by 6 % (90,889 to 96,651 µm² on the mainline)
  with the new synthesis, so every lane and the ADC and corr pins over them
  moved by up to 20 µm, and the mainline's pin check against release 1.2
  failed in CI on 64 pins. The lanes now start where releases 2.2, 3.1 and
  4.0 started them (setting lane_x0), and all 391 pins equal release 1.2's
  and the two pin plans (``1e2b38a``).
- With the lanes fixed and the interpolator given the full width up to them,
  the derivative with one residual table overflowed global routing by 589
  tracks at the residual channel's mouth, over the limit of 500. With the
  interpolator at the width its area needs and a free strip up to the lanes
  it routes.

Flow timing of the final layouts (reports/5_final_summary.rpt), setup at the
slow and hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - product
     - setup
     - hold
     - router violations
     - revision B cells touched
   * - mainline
     - +0.128 ns
     - +0.096 ns
     - 0
     - 2
   * - compact derivative
     - +0.102 ns
     - +0.100 ns
     - 0
     - 0
   * - one residual table
     - +0.139 ns
     - +0.068 ns
     - 0
     - 0

Clock figures with OCV
----------------------

scripts/clock_figures.tcl now takes insertion as the late arrival at the
latest sink, and skew as the largest late arrival at one sink less the early
arrival at another, less the late less early arrival at the last driver pin
that the two share, over every pair through the tree. The hold ECO's SRAM
clock trim sets its skew window on the same figure. On the final layouts
with the fill (revision B's trees are the bases'):

.. list-table::
   :header-rows: 1

   * - product
     - insertion
     - skew (credit)
     - pair
     - least SRAM advance
   * - mainline
     - 1.651 ns
     - 0.632 ns (0.094)
     - g_table[2].u_resid.addr_q[4], table 2's coefficient SRAM
     - 0.298 ns, table 3's residual SRAM (0.354 ns its coefficient SRAM)
   * - compact derivative
     - 1.638 ns
     - 0.634 ns (0.047)
     - g_table[3].u_resid.wdata_q[63], table 1's coefficient SRAM
     - 0.462 ns
   * - one residual table
     - 1.757 ns
     - 0.642 ns (0.046)
     - g_table[1].u_coef.rdata[63], the residual SRAM
     - 0.360 ns, table 0's coefficient SRAM

No tree meets 0.6 ns on this figure. The SRAM clock pins lead their read
registers by at least 0.368 ns by design, and the latest registers lag the
read registers by 0.1 to 0.2 ns, so the late arrival at the latest register
less the early arrival at an SRAM pin is about 0.05 × (L + E) more than the
same figure without OCV, less the credit. Release 4.0's own layout read
0.589 ns without OCV, which by the same arithmetic is at least 1.05 x 0.589
= 0.618 ns with it.

What was tried, on the mainline unless named, each judged by the clock
figures on the filled layout. The first four ran in a scratch copy of the
tree on the layouts before the lanes were fixed, and none was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - skew
     - least advance
     - why not kept
   * - tree stage with a maximum skew of 0.25 ns (0.45 ns)
     - 0.601 ns
     - 0.335 ns
     - the tree stage's estimate put the latest registers 0.2 ns earlier
       than the routes did (1.374 against 1.582 ns late before the fill), so
       the SRAM pins, set on it, lost their advance
   * - the same with the tree stage's SRAM bound on the skew with OCV
     - 0.585 ns
     - 0.208 ns
     - the same estimate error
   * - maximum skew of 0.12 ns, with that bound
     - 0.586 ns
     - 0.073 ns
     - deeper tree (latest register 1.775 ns at the tree stage), advance lost
   * - hold ECO resizing clock buffers on the latest register's path (up to
       eight levels) and an SRAM trim with delay gates and new delay cells
     - 0.621 ns
     - 0.390 ns
     - still over 0.6 ns; the compact derivative read 0.688 ns
   * - the SRAM trim with delay gates on every product, lanes fixed
     - 0.669, 0.654, 0.642 ns
     - 0.345, 0.365, 0.360 ns
     - the hold repair and the reroute after the trim cut the advance by
       0.04 to 0.09 ns; with a 0.07 ns advance margin the skews rose to
       0.77 and 0.80 ns

The layouts kept are the flow's as released, with the tree stage's fanout
step above and the trim's OCV window on the derivative with one residual
table. The skew is open on every level and the advance on the mainline and
the derivative with one residual table (tb/pending, README). A tree that
brings the latest registers within about 0.1 ns of the SRAM read registers,
or SRAM pins placed on the routed clock rather than the tree stage's
estimate, is what the figure needs.

Not run here: the whole sign-off of these layouts (runs 68 and 69).
