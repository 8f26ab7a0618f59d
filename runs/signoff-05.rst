signoff-05: sign-off of the eco-01 layout
=========================================

``signoff run signoff/daphnite.toml --record``, started at 08:18 UTC by
``make signoff-command`` in sign-00's clone of 49cdc5f, on the GDS, final
database and synthesized netlist of eco-01 (sign-00 with a third ECO
round). This layout was not made by one ``make signoff`` from a clean
checkout, and the run signs nothing off; the ``runs/signoff.csv`` it wrote
in that clone was not committed. Verdict line::

   SIGNOFF FAIL daphnite (not signed off): 24 passed; failed: rtl, clocks;
   open: slack, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

The figures line::

   bench_throughput_pct=100 synth_cells=47749 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.2451e+06 wire_length_um=3.7798e+06
   power_mw=122.44 period_ns=7.407 setup_slack_ns=-0.25212 hold_slack_ns=0.085659
   timed_endpoints=66672 exceptions=35 excepted_endpoints=23166 max_delays_ns=7.407

Passed: design, size, placement, structure, bench, antenna, equiv, grid,
crossings, parasitics, corners, coverage, macros, constrained, exceptions,
sdc, power (122.44 mW), ir, mutants, routing, gatesim (24 of 24), lvs
(23 of 23), drc (3 of 3, 3,400 s) and goals. lock is not applicable, since
the clone sat outside the project's folder.

- rtl: ERROR, not a finding on the design. Its read_slang process was
  stopped by a signal (exit -15) at 08:19, when the stray synthesis that the
  sub-make fault had started in the same build folder was killed by process
  name; the check had passed on the same RTL in signoff-04.
- clocks: clk_link port skew 0.797 ns (slow) and 0.549 ns (typical)
  against 0.5 in func and mbist; five egress 3 data registers at 3.924 ns
  against the port registers' mean of 3.127.
- slack: eg3 output setup -0.252 ns in func and mbist, 4 of 21 egress
  endpoints (frame_q to eg3_frame worst), from the same late egress 3
  registers: the flow's clock report puts eg3_clk's pad input at 3.981 ns
  and its data registers at 4.144 to 4.149. clk_core setup is met, and
  hold is met in every mode (+0.086 ns).
- electrical: fanout 16 against 8 on
  ``clkbuf_0_u_core.g_output[2].u_fifo.data_clk/X``, a tree buffer of
  output 2's FIFO data clock, in every mode and corner; every slew and
  capacitance is met.

Against signoff-04 (route-06): the clk_core setup miss and the capacitance
miss on the assigner decode are gone; the three misses above are new.
The egress 3 registers and the 16-load tree buffer were not looked into
further in this run.
