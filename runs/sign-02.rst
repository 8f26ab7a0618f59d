sign-02: ``make signoff`` from a clean checkout of 4beb2c8
=========================================================

The signing run of 4beb2c8 (main with the egress delay-line edit of
28101f7 and no pending row for eg3_frame): a clean clone of main into an
empty folder under /var/cache, with build/ a link to an empty build
folder there, and::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

started at 15:51:41 and ran every stage to GDS, the sign-off command and
the project's checks, with no other job on the machine beyond the
single-thread reads named below. Against sign-01 (38a99fe) the flow
differs only in ``egress_delay_placement`` of the tree-stage edits; the
synthesized netlist is byte for byte that of sign-00 and sign-01 (the
same SHA-256 as sign-00's), and the placement and the tree up to that
edit repeat sign-01's (the global placement database has the same size to
the byte, and the egress output slacks at the tree stage equal those of
the egress-00 probe on sign-01's tree-stage database).

Read beside the run, each in one thread: ``runs/egress-00.tcl`` on the
run's ``4_cts.odb`` (16:25; the edit had moved five first
stages, as in egress-00, and the egress slacks equal egress-00's "after" column:
eg3_frame +0.26, eg3_data[2] +0.30, eg0_data[0] -0.04, eg2_data[0] -0.05,
eg2_data[1] 0.00 ns), ``flow/clock_branches.tcl`` on ``4_cts.odb`` and on
``6_final.odb``, and ``flow/layout_png.py`` on ``6_final.odb`` for
runs/layout.png.

The sign-off's verdict::

   SIGNOFF FAIL daphnite (not signed off): 27 passed; failed: slack;
   not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: bench_throughput_pct=100 synth_cells=47749 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.2458e+06 wire_length_um=3.7865e+06
   power_mw=122.47 period_ns=7.407 setup_slack_ns=-0.087881 hold_slack_ns=0.067594 ...

One miss is left, and it is a different endpoint from sign-01's:
eg2_data[1] output setup at -0.088 ns at the slow corner in func and mbist
(1 of 21 egress endpoints). eg3_frame, sign-01's miss at -0.099 ns, now
meets at +0.386 ns. clocks and electrical pass every item (the worst
fanout is within 8; clk_link port skew 0.496 ns against 0.5), as do DRC with
density, LVS, routing, antenna, the power grid and IR, the gate
simulations, the bench, mutants and coverage. signoff/pending holds the
slack row with the new figure; no other sign-off row is left in it.

Stage wall times (``scripts/stage_times.py`` on the build folder):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time
   * - synthesis
     - 0:00:31
   * - floorplan
     - 0:00:46
   * - placement
     - 0:07:21
   * - clock tree, with the SRAM, egress and test-clock hooks
     - 0:20:29
   * - test-mode session after the tree (``cts_test.tcl``)
     - 0:00:42
   * - global route with repair
     - 0:07:47
   * - detailed route with antenna repair
     - 0:50:25
   * - fill cells
     - 0:00:03
   * - ECO round 1 (two sessions, full route, three mode reports)
     - 0:50:42
   * - ECO round 2
     - 1:01:34
   * - ECO round 3
     - 0:38:19
   * - final report
     - 0:05:15
   * - GDS with seal ring and fill
     - 0:06:28
   * - total to GDS
     - 4:10:22
   * - sign-off command (beside the project's checks), 20:02 to 20:51
     - 0:49
   * - project's checks (stricter antenna deck the longest, then the clock report)
     - 0:57
   * - total, 15:51:36 to 20:59:29
     - 5:07:53

The run needed three ECO rounds where sign-01 needed two: after round 2
timing met the plan's margins, but one net (after ``store_data[46]`` of
output 2) was still over its slew limit, so round 3 ran.
The ECO rounds, from the stage log (setup at the slow corner and hold at
the fast one, on the extraction of each round's own route; rules counts
slew and capacitance misses off the pad pins)::

   eco: round 1: 16 nets buffered for slew or capacitance, 367 test-mode hold buffers, 3,055 cells changed
   eco-check func setup -0.064 hold 0.069 rules 3
   eco-check capture setup 1.381 hold 0.005 rules 3
   eco-check shift setup 1.381 hold 0.068 rules 3
   eco: round 2: 2 nets buffered, 48 test-mode hold buffers, 1,422 cells changed
   eco-check func setup 0.176 hold 0.058 rules 1
   eco-check capture setup 1.387 hold 0.058 rules 1
   eco-check shift setup 1.387 hold 0.095 rules 1
   eco: round 3: 1 net buffered, 16 test-mode hold buffers, 934 cells changed
   eco-check func setup 0.108 hold 0.068 rules 0
   eco-check capture setup 1.398 hold 0.068 rules 0
   eco-check shift setup 1.398 hold 0.095 rules 0
   eco: met with margin after round 3 at 19:50:30

The plan's margins before fill and antenna repair (setup +0.1 ns, hold
+0.05 ns) were met on the ECO's own extraction. The ECO's own report reads
``flow/sdc/flow.sdc``, which leaves the egress outputs out of the flow's
timing (sign-off times them from ``func.sdc`` against their forwarded
clocks), so its func setup (+0.108 ns) does not show the miss below.
Sign-off's worst slack per mode, on its extraction of the final database
(6_final.odb, without the fill):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup, slow / typical / fast (ns)
     - Hold, slow / typical / fast (ns)
     - Note
   * - func
     - -0.088 / +1.183 / +1.876
     - +0.226 / +0.149 / +0.068
     - setup miss is eg2_data[1] only
   * - mbist
     - -0.088 / +1.183 / +1.876
     - +0.226 / +0.149 / +0.068
     - as func
   * - shift
     - +1.398 / +4.168 / +5.560
     - +0.226 / +0.145 / +0.095
     -
   * - capture
     - +1.398 / +4.168 / +5.560
     - +0.226 / +0.149 / +0.068
     -

The remaining miss, read from sign-off's setup report (func, slow
corner). data_q[1] of egress 2 is clocked at 3.534 ns from the egress 2
leaf, drives 72 fF (0.563 ns to Q), and its path passes the two
sg13g2_dlygate4sd3_1 of the delay line (0.708 and 0.665 ns), an
sg13g2_nor2b_1 (0.251 ns) and an sg13g2_buf_2 (0.200 ns), the scan-out
multiplexer (0.365 ns) and the pad (4.456 ns), to arrive at 10.741 ns
against 10.653 ns required. Four of the sixteen egress data outputs
(eg0_data[0] and eg2_data[0] to [2]) have that nor2b_1 and buf_2 between
their delay line and the scan-out multiplexer; the other twelve go
straight from the delay line to the multiplexer. Their slacks are
+0.193, +0.151, -0.088 and +0.269 ns, against +0.028 to +0.551 ns for the
other data outputs and +0.386 to +0.593 ns for the frames. At the tree
stage, on placement estimates, eg2_data[1] stood at 0.00 ns and
eg2_data[0] at -0.05 ns (runs/egress-00.rst), so the miss was visible
before routing. The delay lines exist for output hold at the fast
corner, where sign-off's worst output hold is +0.185 ns (eg2_frame); its
fast-corner hold report gives these four data outputs +0.309 to
+0.397 ns. A shorter delay line on these four ports trades against that
hold. After the run, egress-01 put a shorter second delay stage on the
four lines into the tree-stage edits, judged on placement estimates at
both corners and not yet routed.

Attempts on the egress output timing so far, two: the leaf
balancing of 38a99fe (signoff-05 -0.252 ns on four endpoints to sign-01
-0.099 ns on one) and the delay-line placement of 28101f7 (sign-01 to
sign-02, -0.099 ns on eg3_frame to -0.088 ns on eg2_data[1]). The third,
egress-01's shorter second stage, has no routed result yet.

The project's checks in the same run::

   scan_shift: PASS 16 chains, 10117 flip-flops, 833 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 170.1 um farthest from a group, 134 groups, 4 channels with at least 10 groups each, channel spacing up to 161.2 um
   PASS  utilization: floorplan 51.93%, 6_final.odb 61.46%, die 2580 x 2580 um, core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 13.26 mV (1.10%), VSS 8.93 mV (0.74%), limit 2.0% each, 68.10 mW at 1.25 times (54.48 mW core, 125.11 mW of I/O cells left off the grid), workload activity of workload.vcd, extracted parasitics
   PASS  antenna-strict: no violation with metal ratio over 220, strict deck

Sign-off's own IR drop at the BIST workload is 0.31% at 122.47 mW.

The clock report (``make clocks STAGE=6_final``, slow corner, extracted),
the last of the project's checks::

   clock      sinks        count  min (ns)      mean       max      skew
   clk_core   registers     6277     2.780     3.299     4.181     1.401
   clk_core   srams            9     2.327     2.496     2.688     0.361
   clk_link   registers      746     3.017     3.365     4.098     1.081
   in0_clk    registers      759     1.781     1.975     2.075     0.294
   in1_clk    registers      756     1.439     1.740     1.841     0.402
   in2_clk    registers      756     1.587     1.787     1.892     0.305
   in3_clk    registers      759     1.592     1.873     2.007     0.414
   spi_sclk   registers       87     1.382     1.574     1.733     0.351
   SRAM leads (read registers' mean arrival less the SRAM's clock):
   output 0 banks 0.804, 0.570; output 1 banks 0.597, 0.657;
   output 2 banks 0.708, 0.715; output 3 banks 0.653, 0.656; slice table 0.565
   eg0_clk pad input  3.559 ns, data registers  3.542 to  3.549 ns (5)
   eg1_clk pad input  3.404 ns, data registers  3.393 to  3.397 ns (5)
   eg2_clk pad input  3.550 ns, data registers  3.523 to  3.538 ns (5)
   eg3_clk pad input  3.916 ns, data registers  3.875 to  3.887 ns (5)

Against the Floorplan document's targets: every SRAM lead is now inside
0.7 +/- 0.15 ns (0.565 to 0.804; five were under 0.55 in sign-01), so the
sram-lead row is removed from signoff/pending. The forwarded clocks are
each within 0.05 ns of their data registers, and in0_clk meets its 0.3 ns
of skew. Missed, and kept in signoff/pending under clock-skew: clk_core
skew 1.401 ns and insertion 4.181 ns, clk_link 1.081 and 4.098 ns
(against 0.75 and 3.5), in1_clk 0.402, in2_clk 0.305, in3_clk 0.414 and
spi_sclk 0.351 ns (against 0.3).

Clock branches on the final database (``flow/clock_branches.tcl``, the
script of ``make clock-branches STAGE=6_final``, here run by hand in one
thread on the run's ``6_final.odb``; slow corner, extracted as in the
clock report). Register arrivals by branch kind (gated: behind an
sg13g2_slgcp_1 clock gate; stages counted from the clock pad to the
register)::

   clk_core   branch                  sinks    min   mean    max  spread
              free, 15 stages            27  2.780  2.930  3.088  0.308
              free, 16 stages          1531  2.896  3.088  3.481  0.585
              free, 17 stages            19  3.463  3.483  3.493  0.030
              gated, 16 stages         2512  3.074  3.190  3.424  0.350
              gated, 17 stages          986  3.271  3.477  3.663  0.392
              gated, 18 stages          806  3.417  3.575  3.799  0.382
              gated, 19 stages          369  3.598  3.804  3.964  0.366
              gated, 20 stages           27  4.028  4.090  4.181  0.153
   clk_link   free, 15 stages (test mux) 473  3.264  3.544  3.887  0.623
              gated, 10 and 11 stages   264  3.017  3.039  3.064  0.047
              link-reset synchronizer     2  4.098  4.098  4.098  0.000

- clk_core's earliest register (2.780 ns, output 2's credit count) sits
  on the ungated register tree: the pad, its input buffer and 13
  sg13g2_buf_16 stages of 0.12 to 0.14 ns each; the first three levels of
  the tree are chains of three, three and two buffers that the tree
  builder placed along their long wires.
- The latest (4.181 ns, output 2's FIFO entry 0) reaches its clock gate
  through the same depth on the gated tree (2.764 ns at the gate's input),
  then takes 0.414 ns in the gate, 0.666 ns in a five-stage tree that the
  tree builder built behind the gate, and 0.335 ns in an sg13g2_buf_4
  clock-pin buffer that the tree-stage test-mode session added. The tree
  builder brought the gate's input to the arrival of the free registers
  (2.764 against 2.761 ns) and did not count the gate and the tree behind
  it, so each stage behind a gate adds to the skew: the mean arrival rises by 0.1 to
  0.3 ns for each further stage, from 3.19 ns (16 stages) to 4.09 ns (20).
- clk_link passes the test-clock multiplexer (0.756 ns) ahead of a
  13-stage tree. Its gated branches (the FIFO read-data registers) arrive
  earliest, at 3.02 ns; the egress 3 data registers latest among the
  functional ones, at 3.887 ns, behind the egress leaf; the two link-reset
  synchronizer stages arrive at 4.098 ns behind the five delay buffers put
  there on purpose (see the Floorplan document), which the clk_link skew
  figure includes.

cts-03 moved clock gates up their own branches and found that the moved
gates' wires slowed the whole tree by about 0.24 ns; sign-02 does not
include that move. The skew is thus set by the gated sub-trees and the
clock-pin buffers, against an ungated tree whose own spread is 0.59 ns.

Before and after, against signoff-04 (route-06, the last sign-off with
``--record`` before the signing runs) and sign-01:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - signoff-04
     - sign-01
     - sign-02
   * - verdict
     - OPEN, 27 passed
     - FAIL, 25 passed (two stale pending rows)
     - FAIL, 27 passed, slack failed
   * - worst setup
     - -0.048 ns (clk_core, assigner decode)
     - -0.099 ns (eg3_frame output)
     - -0.088 ns (eg2_data[1] output)
   * - worst hold
     - +0.062 ns
     - +0.095 ns
     - +0.068 ns
   * - clk_link port skew, slow corner
     - met
     - 0.469 ns
     - 0.496 ns
   * - slew, capacitance, fanout
     - one capacitance miss, 321.3 fF
     - met
     - met
   * - cell area
     - 1.261 mm2
     - 1.248 mm2
     - 1.246 mm2
   * - wire length
     - 3.722 m
     - 3.790 m
     - 3.786 m
   * - power, BIST workload
     - 122.42 mW
     - 122.45 mW
     - 122.47 mW
   * - ECO rounds to the plan's margins
     - (by hand)
     - 2
     - 3
   * - wall time, clean checkout to verdict and checks
     - (not one run)
     - 5:18:03
     - 5:07:53
