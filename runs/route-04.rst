route-04: ECO with guides kept, clock-pin buffers and both test modes
=====================================================================

Netlist and flow up to detailed routing: those of route-02 (RTL 1104429,
``build/flow3``, NUM_CORES = 8). The routed ECO of e66ae9a (``make
final``), then the flow's final steps and the GDS. Two earlier tries of
this run were stopped and are not counted: with the stored guides kept on
every net, 12 Metal5 shorts stayed on one net that a repair buffer had cut
short; with the guides of 511 such nets cleared, detailed routing ended
with nets unrouted.

ECO lines::

   eco: 36 egress cells resized
   eco: 149 delay cells on test-mode inputs, 16 chains on scan inputs
   eco: 19 register clock pins buffered
   eco: five clock buffers ahead of the link-reset synchronizer
   eco: 2866 decap cells taken out, 294 new or resized cells legalized
   [INFO RSZ-0046] Found 592 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1549 hold buffers.
   eco: stored guides kept on 53723 nets, 5007 nets on new guides

Detailed routing ended with 0 violations and three antenna rounds with 0
antenna nets. Own utilization check on the final database::

   PASS  utilization: floorplan 51.94%, 6_final.odb 61.84%, die 2580 x 2580 um, core 1822.6 x 1822.0 um

Sign-off timing
---------------

``signoff run signoff/daphnite.toml --only slack,clocks,electrical`` on the
final database:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-01 (route-02)
     - route-03
     - route-04
   * - setup, func and mbist, slow
     - met
     - -1.785 ns, 69 endpoints
     - -0.856 ns, 18 endpoints
   * - egress output setup
     - -0.262 ns
     - met
     - met
   * - spi_miso output setup
     - met
     - -0.044 ns
     - -0.040 ns
   * - shift hold
     - -3.059 ns
     - -0.055 ns
     - -0.105 ns, 1 path into SCD
   * - capture removal and hold
     - -2.528 and -2.459 ns
     - met and -0.031 ns
     - met and -0.009 ns, 1 endpoint
   * - clocks (clock-pin slew, port skew)
     - fail, 2 kinds
     - fail, 2 kinds
     - pass, 50 of 50 items
   * - electrical slew and capacitance, slow
     - 35 pins and 1 pin
     - 39 and 7
     - 30 and 1

The clock group passes: the clock-pin buffers and the link-reset clock
delay did what they were for. Functional setup is back within 0.86 ns
but not met: the worst path, from output 3's flight_head register into its
first-in first-out entries, and the 30 slew misses on those entry inputs
sit on nets whose guides were renewed; they were not read further in this
session. The GDS of this run was not put through the full sign-off.
