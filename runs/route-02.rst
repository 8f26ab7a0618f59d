route-02: frozen RTL, test-mode clock taps and edge straps
==========================================================

Netlist: the frozen RTL of 1104429 (spi_miso on the 30 mA pad). Flow: the
files of c3607b2 up to detailed routing (``make -f flow/flow.mk final
FLOW_WORK=build/flow3``, NUM_CORES = 8), that is the fixed 2,580 um die,
the edge straps of the grid, the pad-link via spans, the test-mode clock
taps in the clock-tree hook, and the egress ports left out of every repair
before routing. The routed ECO is the one of 1ae43fe (``make eco``), then the flow's final
steps and the GDS with the kit's metal fill and ``flow/gds_fill.py``.

Floorplan and tree
------------------

::

   utilization: floorplan 51.94%, cells 929802 um2, macros 794933 um2
   pdn: strap pair at 581.6 um beside the left halo edge at 599.6 um
   pdn: strap pair at 1038.2 um beside the right halo edge at 1036.2 um
   pdn: strap pair at 2079.4 um beside the right halo edge at 2061.7 um
   pdn: 10 pad links, 3 grid TopVia2 arrays left in place under them

The clock-tree hook placed the domains' registers, in test mode and with
placement estimates, between 2.78 and 3.45 ns against a clk_core mean of
2.96 ns at the slow corner.

Sign-off timing before the ECO
------------------------------

``signoff run --only slack,clocks`` on the detailed-routed database
before the ECO (a configuration copy that names that database, not
committed), against signoff-00:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-00
     - route-02 before the ECO
   * - setup, func, slow
     - -2.901 ns, 303 endpoints
     - -2.284 ns, 54 endpoints (assigner head arbiter)
   * - spi_miso output setup
     - -0.098 ns
     - met
   * - egress output setup, slow
     - met
     - -0.222 ns, 5 of 21 ports
   * - hold, func, fast
     - -0.028 ns
     - -0.051 ns, 1 endpoint
   * - clk_link port skew
     - 0.66 ns
     - met
   * - test-mode port skew, shift
     - 2.23 ns
     - met
   * - test-mode port skew, capture
     - 2.23 ns
     - 1.45 ns, 2 reset synchronizer registers
   * - shift hold, scan inputs, slow
     - -2.44 ns
     - -3.06 ns, 15 endpoints
   * - capture hold and removal, slow
     - -2.30 and -4.30 ns
     - -2.47 ns (eg2_credit) and -2.53 ns (rst_core_n)
   * - gated clock-pin slew, typical
     - 290 ps, 9 pins
     - 342 ps, 10 pins

The clock taps cleared the port skew in shift and on clk_link. The egress
output miss is new: the flow no longer sizes the egress drivers against
mixed-corner figures, and the ECO leaves the egress ports out too, so
nothing repairs them at one corner. The test-mode input hold and removal
misses come from inputs whose earliest change is 0 ns against a clock that
reaches the registers about 3 ns after the pad. They need delay on those
inputs or a lower test-mode clock latency, and none was added.

Routed ECO
----------

The ECO changed 76 cells in its first repair and 16 more in the second
design-rule repair, 545 cells moved in legalization, and every net was
routed again (0 violations, 7 antenna nets repaired to 0). From its own
extracted reports, both corners in one session, egress ports excluded:

::

   eco: timing before
   worst slack max -2.284
   worst slack min -0.092
   tns max -29.823
   eco: timing after
   worst slack max -0.064
   worst slack min 0.028
   tns max -0.064

Standard cells with the macros fill 60.99% of the core after the ECO.
``runs/layout.png`` is this layout. The ECO took 60 minutes with 8 threads,
most of it in detailed routing.
