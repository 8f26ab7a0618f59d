cts-02: level-balanced tree and the test-mode session after it
==============================================================

Trial of eb824c9 (the one-hot assigner select, ``-balance_levels`` with
150 um between trunk buffers, and ``flow/cts_test.tcl``), ``make route
THREADS=8`` from a clean clone into an empty build folder. It was stopped
after global routing, once the signing run of the same stages had started.
Clock figures are from ``flow/clock_report.tcl`` on ``4_cts.odb`` with
placement estimates, against the same report on route-06's ``4_cts.odb``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sinks
     - Route-06, slow (ns)
     - cts-02, slow (ns)
     - Route-06, fast (ns)
     - cts-02, fast (ns)
   * - clk_core registers
     - 3.349 to 4.647 (1.297)
     - 3.052 to 4.345 (1.293)
     - 1.791 to 2.533 (0.742)
     - 1.639 to 2.562 (0.923)
   * - SRAM clock pins
     - 2.768 to 3.275
     - 2.641 to 2.974
     - 1.514 to 1.836
     - 1.452 to 1.681
   * - clk_link registers
     - 2.135 to 4.214 (2.078)
     - 3.251 to 4.394 (1.143)
     - 1.126 to 2.330 (1.204)
     - 1.639 to 2.258 (0.619)
   * - in0_clk to in3_clk registers, skew
     - 0.325 to 0.495
     - 0.308 to 0.404
     - 0.152 to 0.221
     - 0.149 to 0.181
   * - spi_sclk registers
     - 1.518 to 2.334 (0.816)
     - 1.534 to 1.866 (0.332)
     - 0.670 to 1.015 (0.345)
     - 0.665 to 0.802 (0.136)

The SRAM leads came out at 0.63 to 0.80 ns and each forwarded clock pad
within 0.11 ns of its data registers. The clk_core skew did not fall: the
latest registers are the output FIFO entries behind their own clock gates
(``u_core.g_output[k].u_fifo.g_entry[j].u_clock_gate``, 66 registers
each, 4.0 to 4.35 ns with 16 to 18 buffers) and the read registers of
output 1 bank 0 (4.1 to 4.2 ns), so the targets of 0.75 ns skew and 3.5 ns
insertion in the Floorplan document, section Clock trees, are missed.

``cts_test.tcl`` on this tree::

   eco: 36 egress cells resized
   eco: 149 delay cells on test-mode inputs, 16 chains on scan inputs
   eco: five clock buffers ahead of the link-reset synchronizer
   eco: timing test-mode hold, before
   worst slack min -0.823
   tns min -26.952
   eco: 55 register clock pins buffered
   [INFO RSZ-0032] Inserted 621 hold buffers.
   eco: timing test-mode hold, after
   worst slack min 0.071

The same session on route-06's tree inserted 1,422 hold buffers and left
-0.029 ns. Global routing then had no overflow (0 on every layer, 4.92 m
of wire), and the flow's repair left -0.087 ns of setup at the slow corner,
on SCD pins (the flow SDC times SCD, which the functional sign-off modes
do not), after 8 hold buffers with some hold checks still inside the
0.1 ns margin (RSZ-0064).
