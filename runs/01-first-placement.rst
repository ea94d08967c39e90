Run 01: first placement
=======================

The first full netlist (``KERNEL_TERMS`` 4, balanced synthesis, 40,165 cells)
was placed on a 2,063 x 1,289 µm core with timing-driven global placement and
no repair. Setup missed by 1.306 ns over 84 endpoints.

::

   worst slack max -1.306
   tns max -38.881
   ref_sample[1] -> u_lms.error[*]      -1.31  (o21ai_1 driving 79 fF, 1.2 ns slew)

The failing groups were ``u_lms.error`` (12), ``u_ring_core.xrsp_data`` (18),
``u_lms.write_word`` (15), the lane products ``p1_r4`` and ``p3_r4`` (23) and
the SRAM input registers (14).

Causes and fixes for run 02:

- ref_sample entered the LMS subtract unregistered, from a west pin about a
  millimetre away. A reference input register now sits at the port.
- The ring core selected a table word from read registers spread over the
  SRAM column in the same cycle as its response register. The selected half
  is now registered first.
- The LMS apply added the residual field straight from the read registers.
  The field is now taken one stage early.
- No repair ran after placement, so high-fan-out nets (reset, grants) were
  unbuffered. The flow now buffers the ports and runs design repair before
  the timing report.
- Trial synthesis gave 39,232 cells for four terms and 34,214 for three, so
  ``KERNEL_TERMS`` became 3.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - 01
     - -1.306
     - -38.88
     - 84
   * - 02
     - -1.112
     - -22.60
     - 47
