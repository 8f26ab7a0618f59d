route-06: limit buffers and the miso clock tap in the third ECO session
=======================================================================

Database: ``5_eco.odb`` of route-04 (RTL 1104429, flow and first two ECO
sessions of e66ae9a), copied to ``build/flow5``. The third and fourth
sessions of f72cc89 (``flow/eco_close.tcl``, then ``flow/eco_test.tcl``
with ``ECO_HOLD_PARASITICS=extract``), eight threads, then the commands of
the flow's final and GDS rules. As for route-05, the first two sessions
ran with the earlier ``func_scan.sdc``; a rebuild from the present scripts
has not been run. ``layout.png`` is this layout
(``flow/layout_png.py`` on ``6_final.odb``).

Third session, on the route-04 extraction::

   eco: timing close, before
   worst slack max -0.856
   worst slack min 0.057
   eco: limit buffer after _44198_/Y (sg13g2_a22oi_1)
   eco: limit buffer after _63855_/Y (sg13g2_nand3_1)
   eco: limit buffer after _51853_/Y (sg13g2_a22oi_1)
   eco: limit buffer after _44154_/Y (sg13g2_o21ai_1)
   eco: limit buffer after _63861_/Y (sg13g2_nand3_1)
   eco: limit buffer after _51949_/Y (sg13g2_a22oi_1)
   eco: limit buffer after place19038/X (sg13g2_buf_2)
   eco: limit buffer after _44184_/Y (sg13g2_a22oi_1)
   eco: limit buffer after hold23190/X (sg13g2_dlygate4sd3_1)
   eco: 9 nets over their slew or capacitance limit buffered
   eco: miso clock inverter _73439__22746 moved to u_core.spi_clock
   eco: 608 decap cells taken out, 44 new or resized cells legalized
   eco: timing close, after repair (placement estimates)
   worst slack max 0.212
   worst slack min -0.120

Fourth session::

   eco: timing test-mode hold, before (extract)
   worst slack min -0.105
   [INFO RSZ-0046] Found 136 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 130 hold buffers.
   eco: 1437 decap cells taken out, 130 new or resized cells legalized
   eco: stored guides kept on 58219 nets, 660 nets on new guides

Detailed routing ended with 0 violations (12 iterations in all, with the
antenna rounds) and 0 antenna nets.

Sign-off (signoff-04) on this GDS: every slew miss and the spi_miso miss
of route-05 are gone, and hold is met in every mode. Left: one functional
setup endpoint at -0.048 ns and one capacitance miss at 321.3 fF against
300, both on nets that took new guides in the fourth session:

- setup: ``u_core.u_assigner.assign_input[0]`` to
  ``u_core.g_input[3].u_fifo.fetch_pointer[3]``, 13 cells, with an
  sg13g2_nand2_2 on 0.239 pF (0.97 ns) and an sg13g2_buf_2 on 0.295 pF
  (0.68 ns) where the assigner's decode crosses the die to input 3;
- capacitance: ``_36517_/Y``, an sg13g2_inv_1 of the same decode, 6 loads,
  321.3 fF at the slow corner.

Own checks on the final database and GDS (commands of ``scripts/*.mk``
run on ``build/flow5``)::

   scan_shift: PASS 16 chains, 10113 flip-flops, 833 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 170.2 um farthest from a group, 134 groups, 4 channels
         with at least 10 groups each, channel spacing up to 158.1 um
   PASS  utilization: floorplan 51.94%, 6_final.odb 61.91%, die 2580 x 2580 um,
         core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 21.75 mV (1.81%), VSS 16.03 mV (1.34%), limit 2.0% each,
         283.14 mW at 1.25 times (226.51 mW core, 85.95 mW of I/O cells left off
         the grid), activity 0.1 per clk_core cycle (an estimate, not a
         simulation), extracted parasitics

Clock report (``flow/clock_report.tcl``, slow corner, extracted, wire
capacitance x 1.12)::

   clock      sinks        count  min (ns)      mean       max      skew
   clk_core   registers     6275     3.041     3.559     4.438     1.397
   clk_core   srams            9     2.572     2.790     3.026     0.454
   clk_link   registers      747     1.681     3.204     3.704     2.023
   in0_clk    registers      756     1.675     1.931     2.063     0.387
   in1_clk    registers      755     1.548     1.854     1.943     0.394
   in2_clk    registers      756     1.492     1.863     1.980     0.488
   in3_clk    registers      758     1.691     1.898     2.001     0.310
   spi_sclk   registers       87     1.478     1.625     1.745     0.267

SRAM clock leads over their read registers: 0.50 to 0.86 ns. Forwarded
clocks: each egress pad's input within 0.035 ns of its five data
registers. The register skews include the gated branches behind their
clock gates and, on clk_link, the link-reset synchronizer's delay buffers.

The IR check with the workload's own activity (``scripts/ir_workload.sh``
of 49cdc5f, Verilator run of ``+test=workload`` on ``6_final.v``, the
window 40 to 43 us read with read_vcd) gave, on this layout, VDD 0.75% and
VSS 0.65% at 68.0 mW (1.25 times the full-rate power), against 1.81% and
1.34% with the flat activity of 0.1 above. The log of that run was not
kept; the figures are those the commit message of 49cdc5f gives.
