route-05: ECO sessions three and four on the route-04 database
==============================================================

Database: ``5_eco.odb`` of route-04 (RTL 1104429, flow and first two ECO
sessions of e66ae9a, ``build/flow3``), copied to ``build/flow4``. The third
and fourth sessions of ac8a391 (``flow/eco_close.tcl``, then
``flow/eco_test.tcl`` with ``ECO_HOLD_PARASITICS=extract``), eight
threads, then the commands of the flow's final and GDS rules. The first two
sessions of route-04 ran with the earlier ``func_scan.sdc``, a false path
on every SCD pin; the present form switches the SCD checks off. Both leave
SCD untimed in the functional modes, so the repairs saw the same paths,
but a rebuild from the present scripts has not been run to show it.

Third session (the route-04 extraction, functional constraints)::

   eco: timing close, before
   worst slack max -0.856
   worst slack min 0.057
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0036] Found 21 capacitance violations.
   [INFO RSZ-0038] Inserted 10 buffers in 67 nets.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _44198_/Y
   (and six more drivers, among them the miso register)
   [INFO RSZ-0051] Resized 25 instances: 25 up, 0 up match, 0 down, 0 VT
   setup repair: -0.856 to -0.040 ns (spi_miso) on the extraction
   eco: 438 decap cells taken out, 34 new or resized cells legalized

Fourth session (capture constraints with the scan enable free and SCD
timed, on the extraction of the route-04 wires)::

   eco: timing test-mode hold, before (extract)
   worst slack min -0.105
   [INFO RSZ-0046] Found 131 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 126 hold buffers.
   eco: 1345 decap cells taken out, 126 new or resized cells legalized
   eco: stored guides kept on 58260 nets, 606 nets on new guides

Detailed routing ended with 0 violations after 11 iterations in all, with
antenna repair rounds to 0 antenna nets.

Own checks on the final database and GDS (commands of
``scripts/*.mk`` run on ``build/flow4``)::

   scan_shift: PASS 16 chains, 10113 flip-flops, 833 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 170.2 um farthest from a group, 134 groups, 4 channels
         with at least 10 groups each, channel spacing up to 158.1 um
   PASS  utilization: floorplan 51.94%, 6_final.odb 61.90%, die 2580 x 2580 um,
         core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 21.77 mV (1.81%), VSS 16.06 mV (1.34%), limit 2.0% each,
         283.13 mW at 1.25 times (226.50 mW core, 85.95 mW of I/O cells left off
         the grid), activity 0.1 per clk_core cycle (an estimate, not a
         simulation), extracted parasitics

The same IR script on the route-04 database read VDD 1.80% and VSS 1.34%:
the strap pairs that the grid adds at the bank halo edges took the
full-rate drop from the 3.90% of the signoff-00 layout to under the 2%
limit.

Clock report (``flow/clock_report.tcl``, slow corner, extracted, wire
capacitance x 1.12)::

   clock      sinks        count  min (ns)      mean       max      skew
   clk_core   registers     6275     3.039     3.559     4.437     1.398
   clk_core   srams            9     2.574     2.799     3.058     0.484
   clk_link   registers      747     1.671     3.199     3.701     2.030
   in0_clk    registers      756     1.675     1.932     2.063     0.388
   in1_clk    registers      755     1.551     1.853     1.941     0.390
   in2_clk    registers      756     1.492     1.864     1.984     0.492
   in3_clk    registers      758     1.678     1.885     1.991     0.312
   spi_sclk   registers       87     1.397     1.548     2.198     0.800

The register skews include the gated branches (first-in first-out entries
and bank registers behind their clock gates, about 0.9 ns later by design)
and, on clk_link, the link-reset synchronizer's five delay buffers and the
egress output registers on the forwarded clocks' leaves. SRAM clock leads
over their read registers: 0.47 to 0.86 ns.
