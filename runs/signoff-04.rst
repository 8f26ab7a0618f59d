signoff-04: full sign-off of the route-06 GDS, recorded
=======================================================

``signoff run signoff/daphnite.toml --record --out build/so/s04 -j 6``
at f72cc89, on the final GDS, database and synthesized netlist of
route-06 (``build/flow5``). Verdict line::

   SIGNOFF OPEN daphnite (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, equiv, rtl, crossings, bench,
coverage, mutants, gatesim (24 of 24 items, 3,490 s), placement, macros,
grid, routing, antenna, parasitics, corners, power (122.42 mW on the BIST
run), ir (static drop 3.54 mV, 0.29%, on VDD and 5.10 mV, 0.42%, on VSS,
against 1.6%), lvs (23 of 23 items), drc (3 of 3 items, 3,794 s,
density included), sdc, constrained, exceptions, clocks (50 of 50 items)
and goals. The record item wrote the 14 figures below to
``runs/signoff.csv``, which is committed as the command wrote it, and
compared nothing.

The figures line::

   bench_throughput_pct=100 synth_cells=47717 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.261e+06 wire_length_um=3.7224e+06
   power_mw=122.42 period_ns=7.407 setup_slack_ns=-0.047692 hold_slack_ns=0.062096
   timed_endpoints=66642 exceptions=35 excepted_endpoints=23170 max_delays_ns=7.407

Misses, as the command printed them (shortened)::

   fail setup/func/slow_1p08V_125C: -0.047692 ns (at least 0),
     u_core.u_assigner.assign_input[0]$_DFF_PN0_/Q to
     u_core.g_input[3].u_fifo.fetch_pointer[3]$_DFF_PN0_/D; 1 of 11906 endpoints miss
   (the same in mbist)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _36517_/Y 321.3 fF (at most 300)
   (the same in mbist, shift and capture)

Against signoff-03: the 25 slew misses, the second capacitance miss and
the spi_miso miss are gone; the setup endpoint and the capacitance miss
are new, on nets of the assigner decode that took new guides in the
fourth ECO session (route-06 gives the path). Hold is met in every mode,
worst +0.062 ns.

Own checks on the same layout (route-06): scan shift, four-state reset,
spare distance, utilization (61.91%), IR at 1.25 times the full-rate
estimate (VDD 1.81%, VSS 1.34%) and the stricter antenna deck (no
violation over a metal ratio of 220) pass.
