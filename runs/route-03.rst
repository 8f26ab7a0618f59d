route-03: ECO with rule edits and test-mode hold, global route afresh
=====================================================================

Netlist and flow up to detailed routing: those of route-02 (RTL 1104429,
``build/flow3``, NUM_CORES = 8). The routed ECO of b073eeb in two
sessions (``make final``), then the flow's final steps and the GDS.

First session (``flow/eco_timing.tcl``): extracted timing before the ECO
as in route-02 (setup -2.284 ns; hold +0.052 ns now that
``func_scan.sdc`` cuts SCD), then the rule edits and the repair::

   eco: 36 egress cells resized
   eco: 149 delay cells on test-mode inputs, 16 chains on scan inputs
   [INFO RSZ-0034] Found 79 slew violations.
   [INFO RSZ-0038] Inserted 47 buffers in 98 nets.
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [INFO RSZ-0033] No hold violations found.
   eco: 2514 decap cells taken out, 269 new or resized cells legalized
   eco: 236 decap cells taken out, 17 new or resized cells legalized

Second session (``flow/eco_test.tcl``), capture-mode hold on placement
estimates with a 0.1 ns margin, then global routing afresh and detailed
routing::

   [INFO RSZ-0046] Found 576 endpoints with hold violations.
   ...       0 |  -0.783 | -69.589 | u_core.g_output[1].u_fifo.u_rd_sync.stage1[1]$_DFF_PN0_/D
   final     |   0.100 |   0.000 | u_core.g_input[1].u_fifo.rd_data[4]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 1534 hold buffers.
   eco: 8007 decap cells taken out, 1534 new or resized cells legalized
   Total          2906309        518746           17.85%             0 /  0 /  0

Detailed routing ended with 0 violations, and three rounds of antenna
repair (101, then 2 nets) left none.

Sign-off timing
---------------

``signoff run --only slack,clocks,electrical`` on the final database (a
configuration copy that names copies of the route-03 files, not
committed):

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-01 (route-02)
     - route-03
   * - setup, func and mbist, slow
     - met
     - -1.785 ns, 69 endpoints (assigner)
   * - egress output setup, slow
     - -0.262 ns, 5 of 21 ports
     - met
   * - spi_miso output setup
     - met
     - -0.044 ns
   * - shift hold
     - -3.059 ns, 13 scan inputs
     - -0.055 ns, 3 paths into SCD
   * - capture removal
     - -2.528 ns, 3,778 endpoints
     - met
   * - capture hold
     - -2.459 ns, 180 endpoints
     - -0.031 ns, 2 endpoints
   * - register clock-pin slew, typical
     - 334.6 ps, 10 pins
     - 331.8 ps, 11 pins
   * - capture port skew
     - 1.450 ns
     - 1.421 ns
   * - electrical slew, slow
     - 35 pins, test_mode network 3.75 ns
     - 39 pins, assigner nets 3.17 ns
   * - electrical capacitance, slow
     - 1 pin, 314.5 fF
     - 7 pins, 354 fF

The rule edits and the capture-mode repair did what they were for: the
egress outputs, capture removal and the reset, credit and scan inputs
met, and the test_mode network left the slew list. Functional setup,
though, fell from met to -1.785 ns. The worst path keeps the cells and
places of route-02, but its first net, from an sg13g2_nor2b_1, carries
0.214 pF in the ECO's extraction against 0.113 pF in route-02's sign-off
parasitics, and its global-route guide grew from 972 to 1,534 um: the
second session routed globally afresh, where the route-02 ECO had kept
the stored guides. The next ECO keeps them (f047afc). Shift hold on SCD
paths was in no session's repair once ``func_scan.sdc`` cut SCD in the
functional modes, and the next ECO times both test modes in its hold
repair (c7dfbd0), with clock buffers for the two link-reset synchronizer
registers behind the capture port skew and for the register clock pins
behind the slew misses.
