signoff-03: full sign-off of the route-05 GDS, recorded
=======================================================

``signoff run signoff/daphnite.toml --record --out build/so/s03 -j 6``
at ac8a391, on the final GDS, database and synthesized netlist of
route-05 (``build/flow4``). Verdict line::

   SIGNOFF OPEN daphnite (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, equiv, rtl, crossings, bench,
coverage, mutants, gatesim (24 of 24 items, 3,466 s), placement, macros,
grid, routing, antenna, parasitics, corners, power (122.42 mW), ir, lvs
(23 of 23 items), drc (3 of 3 items, 3,802 s), sdc, constrained,
exceptions, clocks (50 of 50 items) and goals. The record item wrote its
14 figures to runs/signoff.csv and compared nothing.

The figures line::

   bench_throughput_pct=100 synth_cells=47717 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.2607e+06 wire_length_um=3.7222e+06
   power_mw=122.42 period_ns=7.407 setup_slack_ns=-0.048786 hold_slack_ns=0.081395
   timed_endpoints=66642 exceptions=35 excepted_endpoints=23170 max_delays_ns=7.407

Against signoff-02 (route-04): clk_core setup from -0.856 ns to met, and
hold met in every mode (worst +0.081 ns), where shift had -0.105 ns and
capture -0.009 ns.

Misses
------

The command's lines, shortened::

   fail output_setup/func/slow_1p08V_125C: -0.048786 ns (at least 0),
     u_core.u_spi_slave.miso$_DFF_NN0_/Q to spi_miso; 1 of 21 endpoints miss
   (the same in mbist)
   fail slew/func/slow_1p08V_125C: 25 pins over; worst
     u_core.g_output[3].u_fifo.g_entry[0].entry[24]$_DFF_P_/D 3.006 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
     u_core.u_assigner.assign_header[0]$_DFF_PN0_/Q 337.2 fF (at most 300),
     hold23190/X 317.1 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
     u_core.u_assigner.assign_header[0]$_DFF_PN0_/Q 302.2 fF (at most 300)
   (slew and capacitance the same in mbist, shift and capture)

Causes, read in the reports:

- spi_miso: 2.20 ns of clock insertion at the miso register (pad 0.87,
  clock multiplexer 0.45, spi_sclk register tree 0.57 ns), then the
  register, an sg13g2_buf_8 and the 30 mA pad into 10 pF (4.32 ns).
- Slew: the crossbar outputs into the output 3 and output 0 first-in
  first-out entries are still driven by sg13g2_a22oi_1 and sg13g2_nand3_1
  cells over about 0.23 pF; the third session's repair_design reported
  "makeBufferedNet failed" (RSZ-0075) for them and only resized.

What followed: route-06, whose third session buffers the driver of each
slew or capacitance miss on the extraction and moves the miso register's
clock ahead of its tree.
