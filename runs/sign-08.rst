sign-08: ``make signoff`` from a clean checkout of 5633b05, SIGNOFF PASS
==========================================================================

The signing run of 5633b05: sign-07's flow (684f1a2: clock trunks on
Metal4 and Metal5 with their wire values and a repeater every 300 um, SRAM
and test-clock taps chosen after the tree, clock-gate enables repaired to
0.8 ns, the hold recovery ahead of ECO round 1) with the ECO allowed a
fourth round (d266118). A clean clone of main into an empty folder under
/var/cache, with build/ a link to an empty build folder there, and::

   make signoff THREADS=14 SIGNOFF_ARGS=--record

started at 07:40:34 and ran every stage to GDS, the sign-off command and
the project's checks; make ended at 13:24:54 (5:44:20) without an error.
Nothing else ran on the machine until make ended.

The sign-off's verdict::

   SIGNOFF PASS daphnite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: bench_throughput_pct=100 synth_cells=47749 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.1456e+06 wire_length_um=3.7427e+06
   power_mw=107.94 period_ns=7.407 setup_slack_ns=0.10381 hold_slack_ns=0.058068
   timed_endpoints=66670 exceptions=35 excepted_endpoints=23162 max_delays_ns=7.407

Every check of the sign-off command passes, and so does every project
check. ``--record`` wrote the run's figures to runs/signoff.csv, which is
committed with them. ``sign-08.png`` is this run's routed layout.

The placement, the tree and the test-mode session repeated sign-07's
exactly (the same placement log lines and hold-buffer counts), and so did
ECO rounds 1 to 3: round 3 again left one output, ``_36502_/Y``, 0.02 pF
over its capacitance limit. Round 4 buffered it and met every margin with
the figures of the round run by hand on sign-07's round 3
(runs/sign-07.rst).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (``scripts/stage_times.py``)
     - sign-06, trials beside it
     - sign-08, alone
   * - synthesis, floorplan, placement
     - 0:06:46
     - 0:09:54
   * - clock tree and test-mode session
     - 0:15:52
     - 0:23:41
   * - global route
     - 0:11:38
     - 0:12:32
   * - detailed route
     - 0:23:25
     - 0:34:42
   * - ECO rounds
     - 0:48:52, 0:30:49, 0:28:56
     - 0:47:36, 0:35:54, 0:36:58, 0:38:10
   * - final report, GDS with fill
     - 0:04:55, 0:06:08
     - 0:07:21, 0:08:38
   * - total to GDS
     - 2:57:24
     - 4:15:30
   * - clean checkout to the end of the project's checks
     - 4:04:12
     - 5:44:20

After GDS the sign-off command took 1:29 (its drc 72 minutes, lvs 31)
with the project's checks beside it. The ECO's fourth round accounts for
38 minutes of the growth to GDS, and detailed routing took 11 minutes
more than in sign-06 (as in sign-07; the cause was not read).

ECO
---

The rounds (setup at the slow and hold at the fast corner on each round's
extraction; egress outputs one corner a session)::

   hold recovery: 225 of 1698 hold cells removed ahead of round 1
   round 1: 31 + 518 hold buffers (functional + test modes)
   eco-check func setup 0.029 hold 0.025 rules 0
   eco-check capture setup 1.332 hold -0.034 rules 0
   eco-check shift setup 1.332 hold 0.044 rules 0
   round 2: 3 + 66 hold buffers
   eco-check func setup 0.105 hold 0.062 rules 0
   eco-check capture setup 1.324 hold 0.062 rules 0
   eco-check shift setup 1.324 hold 0.040 rules 0
   round 3: 0 + 25 hold buffers
   eco-check func setup 0.159 hold 0.055 rules 1
   eco-check capture setup 1.328 hold 0.077 rules 1
   eco-check shift setup 1.328 hold 0.095 rules 1
   round 4: 0 + 12 hold buffers
   eco-check func setup 0.104 hold 0.058 rules 0
   eco-check capture setup 1.324 hold 0.089 rules 0
   eco-check shift setup 1.324 hold 0.091 rules 0
   egress-check slow setup 0.168 eg2_data[0] margin 0.10
   egress-check fast hold 0.191 eg1_frame margin 0.05
   eco: met with margin after round 4 at 11:40:35

The egress checks passed at the tree stage (+0.186 / +0.218 ns), after
global routing (+0.140 / +0.129 ns) and in every round (worst setup
+0.168 ns, round 4). The ECO again met only in its last allowed round.

Global routing inserted 355 hold buffers (sign-06: 10). Its repair log
names the input registers ``u_core.g_input[*].u_ingress.data_in[*]`` at
69 of its 75 logged steps, starting from -0.752 ns at input 2's
``data_in[0]`` and ending with -0.060 ns left there against the stage's
0.1 ns margin. Why these registers' hold fell between the tree stage and
global routing (their ingress tree or their pad-to-register path) was not
read.

Before and after
----------------

Figures at the slow corner on the extracted final layout unless stated:
``flow/clock_report.tcl`` (``make clocks STAGE=6_final`` in the run),
``flow/clock_branches.tcl`` and ``flow/cell_census.tcl`` on 6_final.odb
after the run, the repairs' ``RSZ-0032`` counts, the own IR check's power
report at the full-rate workload (typical corner) and the sign-off
report. sign-04's trunk row was read on its final database in the same
way after this run; sign-04's and sign-06's other figures are those of
runs/sign-06.rst.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - sign-04 (release 1.1, 3ae8ba2)
     - sign-06 (78dfc2e)
     - sign-08 (5633b05)
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - clk_core registers, insertion (skew)
     - 2.764 to 4.158 (1.394)
     - 2.911 to 4.616 (1.705)
     - 2.350 to 3.919 (1.569)
   * - clk_link registers, insertion (skew)
     - 2.975 to 4.128 (1.153)
     - 3.041 to 4.297 (1.256)
     - 2.704 to 3.574 (0.870)
   * - in0..in3_clk skew
     - 0.298, 0.409, 0.308, 0.415
     - 0.271, 0.391, 0.261, 0.385
     - 0.335, 0.466, 0.303, 0.407
   * - spi_sclk skew
     - 0.347
     - 0.339
     - 0.346
   * - Trunk, clk_core pad to the earliest register's leaf (stages with the pad, delay after the pad)
     - 15 stages (the pad, then sg13g2_buf_16), 2.132 ns
     - 14 stages, 2.317 ns
     - 9 stages (the pad, one sg13g2_buf_16, then sg13g2_buf_8), 1.781 ns
   * - Trunk guides on Metal4 and Metal5
     - not read
     - 27%
     - 76% (sign-07's global route, which sign-08 repeated)
   * - SRAM leads (0.7 +/- 0.15 ns)
     - 0.531 to 0.802
     - 0.623 to 0.945
     - 0.550 to 0.792
   * - Forwarded clock pad after its data registers
     - 0.007 to 0.040
     - 0.008 to 0.040
     - 0.007 to 0.041
   * - clk_link port skew, slow (limit 0.5 ns)
     - 0.433
     - 0.369
     - 0.309
   * - clk_core port skew, capture, slow (limit 1.2 ns)
     - not read
     - 1.111
     - 0.942
   * - Hold buffers: tree, test-mode session, global route
     - 1,467, 634, 10
     - 1,435, 686, 10
     - 721, 389, 355
   * - Hold buffers in the ECO (functional + test)
     - 415
     - 676
     - 31 + 518, 3 + 66, 0 + 25, 0 + 12 (655), 225 removed first
   * - Hold cells in the final layout, area
     - 3,023, 49,377 um2
     - 3,350, 54,721 um2
     - 2,128 (2,109 sg13g2_dlygate4sd3_1), 34,826 um2
   * - Clock-network cells, area
     - 4,693, 175,933 um2
     - 3,948, 93,768 um2
     - 3,502, 83,430 um2
   * - Core power at the full-rate workload, clock network's share
     - 54.47 mW, 32.3 mW (59%)
     - 41.32 mW, 19.2 mW (46%)
     - 39.46 mW, 17.4 mW (44%)
   * - Own full-rate IR at 1.25 times, VDD / VSS
     - 1.08% / 0.73%
     - 0.90% / 0.68%
     - 1.04% / 1.10%
   * - Sign-off power (BIST), IR
     - 122.46 mW, 0.30%
     - 109.72 mW, 0.22%
     - 107.94 mW, 0.23%
   * - Worst egress setup, slow / hold, fast
     - +0.028 (eg3_data[3]) / +0.183 (eg2_frame)
     - +0.148 (eg2_data[0]) / +0.189 (eg1_frame)
     - +0.168 (eg2_data[0]) / +0.191 (eg1_frame)
   * - func and mbist setup, slow / typ / fast
     - +0.028 / +1.280 / +1.955
     - +0.147 / +1.335 / +1.992
     - +0.104 / +1.347 / +1.998
   * - func and mbist hold, slow / typ / fast
     - +0.254 / +0.161 / +0.098
     - +0.264 / +0.170 / +0.102
     - +0.273 / +0.157 / +0.091 (removal +0.058)
   * - shift setup / hold, slow / typ / fast
     - +1.388 / +4.166 / +5.561, +0.254 / +0.159 / +0.099
     - +1.448 / +4.204 / +5.588, +0.258 / +0.166 / +0.099
     - +1.324 / +4.087 / +5.476, +0.273 / +0.167 / +0.091
   * - capture setup / hold, slow / typ / fast
     - +1.388 / +4.166 / +5.561, +0.244 / +0.161 / +0.097
     - +1.449 / +4.204 / +5.588, +0.264 / +0.170 / +0.093
     - +1.324 / +4.087 / +5.476, +0.273 / +0.157 / +0.089
   * - ECO rounds
     - 3, met in round 3
     - 3, met in round 3
     - 4, met in round 4
   * - Cell area, utilization
     - 1.2507 mm2, 61.60%
     - 1.1741 mm2, 59.30%
     - 1.1456 mm2, 58.44%
   * - Clean checkout to the end of the project's checks
     - 4:16:03 (8 threads)
     - 4:04:12 (14 threads, trials beside it)
     - 5:44:20 (14 threads, alone)

sign-08's setup row is the register-to-register figure
(``u_core.u_assigner.assign_header[22]`` to ``table_address[3]``); the
egress outputs have +0.168 ns. Its worst hold in func and mbist at the
fast corner is a removal check (+0.058 ns, the first-in first-out reset
of input 2), and its worst data hold +0.091 ns. The forwarded-clock row
reads, by egress link, 0.009 to 0.023, 0.007 to 0.012, 0.012 to 0.021
and 0.029 to 0.041 ns.

Against release 1.1
-------------------

Against release 1.1 (sign-04) sign-08 draws less core power at the
full-rate workload (39.46 against 54.47 mW; the clock network 17.4
against 32.3 mW), has fewer hold cells (2,128 against 3,023), lower
clk_link skew and insertion (0.870 against 1.153 ns, 3.574 against
4.128 ns), lower clk_core insertion (3.919 against 4.158 ns), every SRAM
lead inside 0.7 +/- 0.15 ns (the lowest, 0.550 ns, on its edge), a worst
egress setup of +0.168 ns and every slack at or above the plan's margins.
But clk_core skew is higher (1.569 against 1.394 ns), and so are in0_clk
skew (0.335 against 0.298 ns) and in1_clk skew (0.466 against 0.409 ns);
in2_clk, in3_clk and spi_sclk are lower (spi_sclk by 0.001 ns). The
release conditions ask for all of these, so sign-08 is not released:
there is no release 1.2, and release 1.1 stays current. Not run on these
results: ``make views``, ``make mbist-final`` and ``signoff run
--release``.

What limits the skew
--------------------

Read branch by branch (``flow/clock_branches.tcl``, slow corner, the
run's extraction), clk_core's registers group as::

   free   9 stages      23   2.350  2.615  2.864  0.515
   free  10 stages    1535   2.474  2.791  3.292  0.819
   free  11 stages      19   3.245  3.254  3.263  0.018
   gated 11 stages    3734   2.654  2.872  3.344  0.690
   gated 12 stages     900   2.918  3.289  3.588  0.670
   gated 13 stages      66   3.232  3.732  3.919  0.688

(kind and depth, sinks, earliest, mean, latest arrival in ns, spread).
Where sign-04's tree was deep (15 to 20 stages) with each branch kind
spread by 0.03 to 0.61 ns, sign-08's is shallow and its five larger
groups are each spread by 0.52 to 0.82 ns: the spread within a branch
kind, more than the gap between gated and free branches, now sets the
skew. On placement estimates at the tree stage that spread was about
0.5 ns (runs/cts-05.rst), and in cts-05 the registers' arrivals rose by
0.56 to 0.80 ns from the tree stage's estimates to global route's, so the
tree was balanced on estimates that the routed leaves do not repeat; the
routed leaves were not read further. The latest registers, output 2's
first-in first-out entry 0 (3.919 ns), come 1.362 ns after their gate's
leaf buffer (2.557 ns): 0.436 ns for the gate with its wire, three tree
stages and a test-mode clock-pin buffer (0.350 ns). In the ingress
domains the gated first-in first-out entries come about 0.3 ns after the
free registers, as in cts-05, and in0 and in1_clk are 0.04 and 0.06 ns
wider than in release 1.1. Not tried:
tapping each clock gate through a tap buffer of its own at the tree net
whose arrival meets the free registers', and leaf-level balancing on
global-route estimates.

Checks in the same run
----------------------

::

   scan_shift: PASS 16 chains, 10117 flip-flops, 833 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 170.1 um farthest from a group, 134 groups, 4 channels with at least 10 groups each, channel spacing up to 163.5 um
   PASS  utilization: floorplan 51.93%, 6_final.odb 58.44%, die 2580 x 2580 um, core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 12.42 mV (1.04%), VSS 13.20 mV (1.10%), limit 2.0% each, 49.32 mW at 1.25 times (39.46 mW core, 125.11 mW of I/O cells left off the grid), workload activity of workload.vcd, extracted parasitics
   PASS  antenna-strict: no violation with metal ratio over 220, strict deck

The full-rate power report (own IR check, typical corner)::

   Group                  Internal  Switching    Leakage      Total
   Sequential             1.62e-02   5.09e-04   7.16e-06   1.67e-02  10.1%
   Combinational          8.99e-04   1.41e-03   5.90e-06   2.32e-03   1.4%
   Clock                  9.46e-03   7.90e-03   7.09e-05   1.74e-02  10.6%
   Macro                  3.01e-03   0.00e+00   1.68e-06   3.02e-03   1.8%
   Pad                    3.91e-02   8.60e-02   4.23e-08   1.25e-01  76.0%

The sign-off command's mutant check passed with 86.7% of mutants killed
(control 95%); its survivors are 0, 7, 11, 13 and 97. Survivor 7
(``rtl/scheduler.sv`` line 150, ``target_slot`` never reset) did not
survive in sign-06, whose RTL, tests and sign-off configuration are the
same; why it survived here was not read, and no test has been added for
it.
