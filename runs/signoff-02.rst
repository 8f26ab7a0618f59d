signoff-02: full sign-off of the route-04 GDS, recorded
=======================================================

``signoff run signoff/daphnite.toml --record --out build/so/s02 -j 6``
at ac80d77, on the final GDS, database and synthesized netlist of route-04
(RTL 1104429, routed ECO of e66ae9a, ``build/flow3``). The functional
modes read ``func_scan.sdc`` in its new form, which switches the SCD
checks off (set_disable_timing) instead of cutting the SCD paths with a
false path; the false path had overridden the crossing bounds, and the
early run of CI failed its constrained check on it (31 of 33 items).
Verdicts as the command printed them, with the seconds from the start at
which each ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass
   * - bench, coverage, mutants, gatesim
     - pass; gatesim 24 of 24 items in 4,058 s
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass
   * - power, ir
     - pass: 122.42 mW on the BIST run at the typical corner
   * - lvs
     - pass, 23 of 23 items, 1,874 s
   * - drc
     - pass, 3 of 3 items, 5,292 s
   * - sdc, constrained, exceptions
     - pass
   * - clocks
     - pass, 50 of 50 items
   * - slack
     - open (pending row), 70 of 78 items
   * - electrical
     - open (pending row), 29 of 37 items
   * - record
     - not applicable: 14 figures written to runs/signoff.csv, not compared
   * - goals
     - pass

The verdict line::

   SIGNOFF OPEN daphnite (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The figures line::

   bench_throughput_pct=100 synth_cells=47717 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.2584e+06 wire_length_um=3.7138e+06
   power_mw=122.42 period_ns=7.407 setup_slack_ns=-0.85593 hold_slack_ns=-0.10499
   timed_endpoints=66642 exceptions=35 excepted_endpoints=23170 max_delays_ns=7.407

Misses
------

The command's lines, shortened::

   fail setup/func/slow_1p08V_125C: -0.85593 ns (at least 0),
     u_core.g_output[3].u_output.flight_head[2]$_DFF_PN0_/Q to
     u_core.g_output[3].u_fifo.g_entry[1].entry[24]$_DFF_P_/D; 18 of 11906 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.039606 ns (at least 0),
     u_core.u_spi_slave.miso$_DFF_NN0_/Q to spi_miso; 1 of 21 endpoints miss
   (the same two in mbist)
   fail hold/shift/slow_1p08V_125C: -0.10499 ns (at least 0),
     u_core.g_output[0].u_output.u_bank_1.read_data[57]$_DFF_P_/Q to
     u_core.g_output[0].u_output.bank_data[50]$_DFF_PN0_/SCD; 1 of 11674 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.073775 ns, the same path
   fail hold/shift/fast_1p32V_m40C: -0.054447 ns, the same path
   fail hold/capture/fast_1p32V_m40C: -0.00901 ns (at least 0),
     u_core.u_spi_slave.read_toggle$_DFFE_PN0P_/Q to
     u_core.u_status.u_read_sync.stage1$_DFF_PN0_/D; 1 of 11877 endpoints miss
   fail slew/func/slow_1p08V_125C: 30 pins over; worst
     u_core.g_output[3].u_fifo.g_entry[0].entry[24]$_DFF_P_/D 2.976 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold23190/X 316.2 fF (at most 300)
   (slew and capacitance the same in mbist, shift and capture)

Causes, read in the reports:

- Setup: the worst path runs from flight_head[2] through an
  sg13g2_a22oi_1 that drives the crossbar output ``eg_fifo_word[222]``,
  0.232 pF over the output 3 first-in first-out entries, 2.97 ns of slew
  and 2.40 ns of delay, then through a hold buffer (sg13g2_dlygate4sd3_1)
  that drives 0.171 pF to one entry, 2.0 ns. The driver sits at
  (1393, 1860) um and the entries near (1633, 2090) um: about 480 um of
  bounding box, routed at about twice that. Both nets took new guides in
  the ECO's second session. The 30 slew misses are on such nets.
- Shift hold: the gated clock of ``bank_data`` (through
  ``u_data_gate``) reaches the capture register 0.9 ns after the read
  register's clock, and the Q-to-SCD path has no cell. The ECO's hold
  repair ran on placement estimates, where the clock nets' delays differ
  from the routed tree's, and did not see it at a 0.1 ns margin.

What followed: route-05, whose third ECO session repairs setup and design
rules on the extraction of this route, and whose fourth repairs test-mode
hold on it.
