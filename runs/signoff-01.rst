signoff-01: full sign-off of the route-02 GDS
=============================================

``signoff run`` with every check, in one run (``-j 6``), on the final GDS,
database and synthesized netlist of route-02 (RTL 1104429, flow of c3607b2
with the routed ECO of 1ae43fe). The configuration was
``signoff/daphnite.toml`` of f5340df in a copy, not committed, whose
``[files]`` named copies of those three files, so that the next flow run
could not change them under the check; the copy's name is why the record
check wanted a row for another design name. The functional modes had no
``func_scan.sdc`` yet. Verdicts as the command printed them, with the
seconds from the start at which each ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass
   * - bench, coverage, mutants, gatesim
     - pass; gatesim 24 of 24 items in 3,317 s
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass
   * - power, ir
     - pass: 122.1 mW on the BIST run at the typical corner; static drop
       0.298% (3.57 mV) on VDD and 0.428% (5.14 mV) on VSS against 1.6%
   * - lvs
     - pass, 23 of 23 items, 1,821 s
   * - drc
     - pass, 3 of 3 items, 4,005 s: the first clean DRC of the whole GDS,
       density included, after the own Activ and GatPoly fill and the
       pad-link via spans; 1,015 markers inside the kit's black boxes,
       where a bond pad meets its I/O cell, not counted by the command
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - fail, 67 of 78 items
   * - clocks
     - fail, 45 of 50 items
   * - electrical
     - fail, 29 of 37 items
   * - record
     - error: no row in runs/signoff.csv for the copy's name; a run needs
       ``--record`` and the row committed

The figures line::

   bench_throughput_pct=100 synth_cells=47717 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.2303e+06 wire_length_um=3.6639e+06
   power_mw=122.07 period_ns=7.407 setup_slack_ns=-0.26151 hold_slack_ns=-3.0593

Misses
------

::

   fail output_setup/func/slow_1p08V_125C: -0.26151 ns (at least 0),
     u_core.g_output[2].u_egress.data_q[0]$_DFF_PN0_/Q to eg2_data[0]; 5 of 21 endpoints miss
   fail hold/shift/slow_1p08V_125C: -3.0593 ns (at least 0), in1_data[3] to
     u_core.u_assigner.g_flags[9].group_valid[8]$_DFFE_PN0P_/SCD; 13 of 11674 endpoints miss
   fail removal/capture/slow_1p08V_125C: -2.5282 ns (at least 0), rst_core_n to
     u_core.u_clock_reset.u_core_reset.stage2$_DFF_PN0_/RESET_B; 3778 of 6401 endpoints miss
   fail hold/capture/slow_1p08V_125C: -2.4591 ns (at least 0), eg2_credit to
     u_core.g_output[2].u_credit_sync.u_sync.stage1$_DFF_PN0_/D; 180 of 11877 endpoints miss
   fail slew/func/typ_1p20V_25C: 334.64 ps (at most 150),
     u_core.g_output[1].u_output.u_bank_0.read_data[57]$_DFF_P_/CLK; 10 of 10134 pins over
   fail port_skew/capture/slow_1p08V_125C/clk_core: 1.4501 ns (at most 1.2),
     u_core.u_clock_reset.u_link_reset.stage2$_DFF_PN0_/CLK at 1.654, mean 3.104
   fail slew/func/slow_1p08V_125C: 35 pins over; worst
     clone_1_u_core.u_clock_reset.u_link_clock_mux.u_cell/S 3.749 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_core.g_input[1].u_fifo.rd_data[37]$_DFF_PN0_/Q 314.5 fF (at most 300)

Setup and hold of clk_core in the functional modes pass: the routed ECO of
route-02 closed the -2.28 ns that the routed database had before it. The
same misses appear in every mode where they apply (the slew misses in all
four, the egress miss in func and mbist, the input misses at every corner
of their mode).

Causes, read from the paths and the database with the sign-off
parasitics:

- egress output setup: the five slowest egress bits have an
  sg13g2_sdfrbpq_1 driving a 52 fF Q net and an sg13g2_mux2_1 driving up
  to 83 fF to the pad, whose slow input slew (0.53 ns) adds 0.7 ns inside
  the pad; the fastest bit has 7 fF and 54 fF. The flow leaves the egress
  ports out of its repair (``flow/sdc/flow.sdc``), so nothing sized them.
  With sg13g2_sdfrbpq_2 and sg13g2_mux2_2 swapped in on this database, one
  corner loaded at a time, the worst output setup at the slow corner went
  to +0.180 ns and the worst output hold at the fast corner from +0.200 to
  +0.188 ns.
- test-mode hold and removal: the tester may change an input at the
  clk_core edge, and the test clocks reach the flip-flops about 3 ns later.
  A timing session in capture mode on this database listed 3,958 misses
  at the slow corner: the reset pads (rst_core_n -2.53 ns over 3,000
  endpoints, rst_spi_n -1.65, rst_link_n -0.65), egI_credit (-2.46), and
  175 others of up to -0.67 ns on the functional crossings, which are
  paths of one clock in capture (first-in first-out entries, synchronizer
  inputs, the SPI registers read in clk_core) and on inI_data into the
  ingress registers. In shift, only the 13 scan inputs miss.
- slew on the test_mode network: the net from the test_mode pad is driven
  by sg13g2_buf_1 cells across 1.3 mm. The resizer skips nets that case
  analysis holds constant, and test_mode is constant in every SDC, so no
  repair reached it.
- gated clock-pin slew (typical corner, 150 ps): ten flip-flops behind
  one clock gate in output 1's bank 0; the routed ECO does not repair
  clock nets.
- capture port skew: the two link-reset synchronizer registers receive
  the test clock at 1.65 ns against a mean of 3.10 ns.

The ECO of b073eeb answers the first three (route-03). The last two are
not yet addressed.

Own checks
----------

``scripts/antenna_strict.sh`` on the same GDS (the kit's antenna deck
with a diode counted only where the layers joined so far reach it, metal
ratio raised to 220)::

   PASS  antenna-strict: no violation with metal ratio over 220, strict deck

The other own checks were not run on this layout.
