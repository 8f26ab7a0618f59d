sign-06: ``make signoff`` from a clean checkout of 78dfc2e, SIGNOFF PASS
==========================================================================

The signing run of 78dfc2e: sign-05's flow (d9a9e16) with the four egress
leaves balanced again after global routing, on global-route estimates
(``flow/grt_post.tcl``, ``balance_egress_leaves`` in
``flow/clock_edits.tcl``), and without the two port-skew rows in
signoff/pending. A clean clone of main into an empty folder under
/var/cache, with build/ a link to an empty build folder there, and::

   make signoff THREADS=14 SIGNOFF_ARGS=--record

started at 18:56:27 and ran every stage to GDS, the sign-off command and
the project's checks; make ended at 23:00:39 (4:04:12) without an error. Beside it ran the
global-route trial of ``grt_post.tcl`` on sign-05's tree database (14
threads, the first 11 minutes), the hold-recovery trials of
``runs/hold-recovery.rst`` (six threads, from 19:12 on, through ECO round
1 and after) and single-thread reads, so its ECO round 1 took 48:52
against sign-05's 33:19 and its stage times are not a clean measure of
run time.

The sign-off's verdict::

   SIGNOFF PASS daphnite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: bench_throughput_pct=100 synth_cells=47749 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.1741e+06 wire_length_um=3.7683e+06
   power_mw=109.72 period_ns=7.407 setup_slack_ns=0.14655 hold_slack_ns=0.092744
   timed_endpoints=66668 exceptions=35 excepted_endpoints=23158 max_delays_ns=7.407

   pass port_skew/func/slow_1p08V_125C/clk_link: 0.36867 ns (at most 0.5), u_core.g_output[3].u_egress.data_q[2]$_DFF_PN0_/CLK at 3.704, mean 3.335; 0 of 20 port registers over

Every check of the sign-off command passes, and so does every project
check. ``--record`` wrote the run's figures to runs/signoff.csv, which is
committed with them. ``sign-06.png`` is this run's routed layout.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - sign-06, 14 threads
     - sign-05, 14 threads
   * - synthesis, floorplan, placement
     - 0:06:46
     - 0:07:32
   * - clock tree with its hooks
     - 0:15:08
     - 0:16:29
   * - test-mode session and egress check
     - 0:00:44
     - 0:00:45
   * - global route with repair and the egress leaves
     - 0:11:38
     - 0:05:47
   * - detailed route
     - 0:23:25
     - 0:22:48
   * - ECO rounds 1, 2, 3
     - 0:48:52, 0:30:49, 0:28:56
     - 0:33:19, 0:25:39, 0:27:51
   * - final report, GDS with fill
     - 0:04:55, 0:06:08
     - 0:05:02, 0:06:13
   * - total to GDS
     - 2:57:24
     - 2:31:29
   * - clean checkout to the end of the project's checks
     - 4:04:12
     - 3:32:00

The stage times come from ``scripts/stage_times.py``. The global route
stage's five extra minutes are the egress leaves' trial taps, each tried
by an incremental global route.

Egress leaves
-------------

``grt_post.tcl`` tried each egress leaf's taps up its own branch, every
one by an incremental global route, and kept the tap nearest the earliest
leaf::

   cts: clknet_egress_0 registers at 3.956 ns (4.066 before, target 3.855, global_routing), fed from clknet_4_3_0_u_core.g_output\[0\].u_egress.clk_regs, 13 candidates
   cts: clknet_egress_1 registers at 3.734 ns (3.859 before, target 3.855, global_routing), fed from clknet_4_6_0_u_core.g_output\[0\].u_egress.clk_regs, 12 candidates
   cts: clknet_egress_2 registers at 3.779 ns (3.855 before, target 3.855, global_routing), fed from clknet_4_15_0_u_core.g_output\[0\].u_egress.clk_regs, 12 candidates
   cts: clknet_egress_3 registers at 3.899 ns (4.339 before, target 3.855, global_routing), fed from clknet_3_4_1_u_core.g_output\[0\].u_egress.clk_regs, 13 candidates
   cts: egress leaves 3.994/3.897/3.870/4.013 ns on global_routing estimates, spread 0.143 ns (0.484 before)
   grt: 0 congested global-route cells after the egress leaves

The arrival printed for a leaf is that of its trial; the incremental
routes of the later leaves' trials moved the shared trunk nets, so the
last line, measured after all four, is the one that counts. The same
lines came out of the trial on sign-05's tree database, whose placement
and tree sign-06 repeated. Egress 3's leaf moved two levels up its
branch (from ``clknet_leaf_0`` to ``clknet_3_4_1``), 0.44 ns earlier on
these estimates. The clock report on the final database (slow corner,
extracted) gives::

   eg0_clk pad input  3.745 ns, data registers  3.726 to  3.737 ns (5)
   eg1_clk pad input  3.650 ns, data registers  3.638 to  3.642 ns (5)
   eg2_clk pad input  3.695 ns, data registers  3.676 to  3.684 ns (5)
   eg3_clk pad input  3.946 ns, data registers  3.906 to  3.917 ns (5)

a spread of 0.28 ns against sign-05's 0.59 ns; sign-off's clk_link port
skew is 0.369 ns at the slow corner (sign-05 0.648, sign-04 0.433).

After the first ECO round functional setup stood at -0.367 ns (sign-05:
-0.037); the endpoint behind that figure was not read, and round 2's
repair began at a clock gate's enable in output 0
(``g_slot[0].u_descriptor.g_fragment[3].u_status_gate``), not at an
egress register. The rounds met the plan's margins in the third, as in
sign-05.

ECO
---

The rounds (setup at the slow and hold at the fast corner on each round's
extraction; egress outputs one corner a session)::

   round 1: 8 + 600 hold buffers
   eco-check func setup -0.367 hold 0.045 rules 0
   eco-check capture setup 1.428 hold 0.040 rules 0
   eco-check shift setup 1.428 hold 0.043 rules 0
   egress-check slow setup 0.140 eg2_data[0] margin 0.10
   egress-check fast hold 0.189 eg1_frame margin 0.05
   round 2: 1 + 47 hold buffers
   eco-check func setup 0.080 hold 0.051 rules 0
   eco-check capture setup 1.465 hold 0.051 rules 0
   eco-check shift setup 1.465 hold 0.100 rules 0
   egress-check slow setup 0.144 eg2_data[0] margin 0.10
   egress-check fast hold 0.189 eg1_frame margin 0.05
   round 3: 20 hold buffers
   eco-check func setup 0.147 hold 0.102 rules 0
   eco-check capture setup 1.449 hold 0.093 rules 0
   eco-check shift setup 1.448 hold 0.099 rules 0
   egress-check slow setup 0.148 eg2_data[0] margin 0.10
   egress-check fast hold 0.189 eg1_frame margin 0.05
   eco: met with margin after round 3 at 21:43:12

No round left a slew or capacitance miss. The egress checks passed at the
tree stage (+0.186 / +0.219 ns), after global routing (+0.138 /
+0.130 ns) and in every round. The ECO again met only in its last allowed
round.

Before and after
----------------

Figures at the slow corner on the extracted final layout unless stated,
read as in sign-05.rst: the own IR check's power report at the full-rate
workload (typical corner), ``make census STAGE=6_final``, the repairs'
``RSZ-0032`` counts and ``flow/clock_report.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - sign-04 (release 1.1, 3ae8ba2)
     - sign-05 (d9a9e16)
     - sign-06 (78dfc2e)
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed, clocks failed
     - SIGNOFF PASS, 28 passed
   * - clk_link port skew (limit 0.5 ns)
     - 0.433
     - 0.648
     - 0.369 (typical 0.261, fast 0.200)
   * - clk_core registers, insertion (skew)
     - 2.764 to 4.158 (1.394)
     - 2.891 to 4.636 (1.745)
     - 2.911 to 4.616 (1.705)
   * - clk_link registers, insertion (skew)
     - 2.975 to 4.128 (1.153)
     - 3.028 to 4.281 (1.253)
     - 3.041 to 4.297 (1.256)
   * - in0..in3_clk, spi_sclk skew
     - 0.298, 0.409, 0.308, 0.415, 0.347
     - 0.277, 0.379, 0.259, 0.382, 0.341
     - 0.271, 0.391, 0.261, 0.385, 0.339
   * - SRAM leads (0.7 +/- 0.15 ns)
     - 0.531 to 0.802
     - 0.613 to 0.956 (output 0 bank 0)
     - 0.623 to 0.945 (output 0 bank 0)
   * - Egress groups' registers, slow corner (spread)
     - --
     - 3.61 to 4.20 (0.59)
     - 3.64 to 3.92 (0.28)
   * - Forwarded clock pad against its data registers
     - 0.007 to 0.040
     - 0.007 to 0.041
     - 0.008 to 0.040
   * - Hold buffers inserted: tree, test-mode session, global route, ECO
     - 1,467 + 634 + 10 + 415 = 2,526
     - 1,435 + 686 + 10 + 689 = 2,820
     - 1,435 + 686 + 10 + 676 = 2,807
   * - Hold cells in the final layout, area
     - 3,023 (3,004 sg13g2_dlygate4sd3_1), 49,377 um2
     - 3,363 (3,346 sg13g2_dlygate4sd3_1), 54,933 um2
     - 3,350 (3,333 sg13g2_dlygate4sd3_1), 54,721 um2
   * - Clock-network cells, area
     - 4,693, 175,933 um2
     - 3,949, 93,783 um2
     - 3,948, 93,768 um2
   * - Core power at full rate, clock network's share
     - 54.47 mW, 32.3 mW (59%)
     - 41.32 mW, 19.2 mW (46%)
     - 41.32 mW, 19.2 mW (46%)
   * - Own full-rate IR at 1.25 times, VDD / VSS
     - 1.08% / 0.73% at 68.09 mW
     - 0.88% / 0.71% at 51.65 mW
     - 0.90% / 0.68% at 51.65 mW
   * - Sign-off power (BIST), IR
     - 122.46 mW, 0.30%
     - 109.73 mW, 0.21%
     - 109.72 mW, 0.22%
   * - Worst egress output setup, slow / hold, fast
     - +0.028 (eg3_data[3]) / +0.183 (eg2_frame)
     - +0.109 (eg2_data[0]) / +0.189 (eg1_frame)
     - +0.148 (eg2_data[0]) / +0.189 (eg1_frame)
   * - func and mbist setup, slow / typ / fast
     - +0.028 / +1.280 / +1.955
     - +0.109 / +1.312 / +1.977
     - +0.147 / +1.335 / +1.992
   * - func and mbist hold, slow / typ / fast
     - +0.254 / +0.161 / +0.098
     - +0.217 / +0.159 / +0.088
     - +0.264 / +0.170 / +0.102
   * - shift setup / hold, slow / typ / fast
     - +1.388 / +4.166 / +5.561, +0.254 / +0.159 / +0.099
     - +1.464 / +4.217 / +5.598, +0.216 / +0.146 / +0.090
     - +1.448 / +4.204 / +5.588, +0.258 / +0.166 / +0.099
   * - capture setup / hold, slow / typ / fast
     - +1.388 / +4.166 / +5.561, +0.244 / +0.161 / +0.097
     - +1.465 / +4.217 / +5.598, +0.217 / +0.150 / +0.088
     - +1.449 / +4.204 / +5.588, +0.264 / +0.170 / +0.093
   * - Register-to-register setup
     - +0.194
     - +0.191
     - +0.147
   * - Cell area, utilization
     - 1.2507 mm2, 61.60%
     - 1.1746 mm2, 59.31%
     - 1.1741 mm2, 59.30%
   * - Clean checkout to GDS
     - 3:16:02 (8 threads)
     - 2:31:29 (14 threads)
     - 2:57:24 (14 threads, beside the trials)

sign-06 keeps sign-05's tree and its power: the core draws 41.32 mW at
the full-rate workload against release 1.1's 54.47 mW (clock network
19.2 against 32.3 mW), sign-off's clk_link port skew is back under its
limit with more room than release 1.1 (0.369 against 0.433 ns), and the
worst egress setup is +0.148 ns against +0.028. But the hold cells (3,350
against 3,023; 2,807 inserted against 2,526), the clk_core skew (1.705
against 1.394 ns), the worst SRAM lead (output 0 bank 0, 0.945 ns, over
its window's 0.85 ns) and the worst hold (+0.093 against +0.097 ns) are
worse than release 1.1's. The layout is therefore not better than release
1.1 on power with every other figure kept, so it is not released: there
is no release 1.2, and release 1.1 stays current. Not run on these
results: ``make views``, ``make mbist-final`` and ``signoff run
--release``. The hold cells are the subject of runs/hold-recovery.rst.

Checks in the same run
----------------------

::

   scan_shift: PASS 16 chains, 10117 flip-flops, 833 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 170.1 um farthest from a group, 134 groups, 4 channels with at least 10 groups each, channel spacing up to 164.0 um
   PASS  utilization: floorplan 51.93%, 6_final.odb 59.30%, die 2580 x 2580 um, core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 10.77 mV (0.90%), VSS 8.16 mV (0.68%), limit 2.0% each, 51.65 mW at 1.25 times (41.32 mW core, 125.13 mW of I/O cells left off the grid), workload activity of workload.vcd, extracted parasitics
   PASS  antenna-strict: no violation with metal ratio over 220, strict deck

The full-rate power report (own IR check, typical corner)::

   Group                  Internal  Switching    Leakage      Total
   Sequential             1.62e-02   5.08e-04   7.16e-06   1.67e-02  10.0%
   Combinational          9.75e-04   1.42e-03   6.36e-06   2.40e-03   1.4%
   Clock                  1.05e-02   8.60e-03   6.94e-05   1.92e-02  11.5%
   Macro                  3.01e-03   0.00e+00   1.68e-06   3.02e-03   1.8%
   Pad                    3.91e-02   8.61e-02   4.23e-08   1.25e-01  75.2%
