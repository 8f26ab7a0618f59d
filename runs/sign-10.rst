sign-10: ``make signoff`` from a clean checkout of 54a31fa, in three parts, SIGNOFF FAIL
=========================================================================================

The signing run of the repaired RTL (the five repairs of runs/rtl-01.rst,
the fill-timing own check, the ECO's margin stop, and the antenna passes
that stop once a pass removes no violation, runs/route-07.rst). A clean
clone of 54a31fa into an empty folder under /var/cache, with build/ a
link to an empty build folder there, and::

   make signoff THREADS=14 SIGNOFF_ARGS=--record

It ran in three parts. The first started at 07:17:59 on 2026-12-28 and
was stopped by hand at 08:31, at the start of detailed routing, so that the
working session ended between runs; synthesis, floorplan, placement, the
tree with its test-mode session and global routing had finished and
written their databases. The second part, the same command in the same
folder, started at 08:54:00 and took the flow up from detailed routing:
the flow's stages are redone when the content of their inputs changes,
and nothing had changed, so the finished stages were kept and detailed
routing started again from 5_1_grt.odb. It finished detailed routing and
ECO rounds 1 to 3 and was stopped at 14:21, when the working session
ended, 30 minutes into ECO round 4, while round 4 routed its changed nets. Nothing else ran
on the machine in these parts apart from one-thread reads of the
global-route database (below) and, in the first part, one CI check
(niced) for its first 25 minutes.

The ECO then gained a resume (712e807: ``ECO_FROM_ROUND=N`` starts at
round N from round N-1's database in the ECO folder, after checking that
the database and that round's timing and egress reports are there,
complete and newer than the routed input). 712e807 differs from 54a31fa
in the ECO's round driver, a comment of flow/flow.mk, the README and the
Verification document;
no other stage's input changed. The clone was brought to 712e807 and the
third part, ``ECO_FROM_ROUND=4 make signoff THREADS=14
SIGNOFF_ARGS=--record`` in the same folder, started at 15:59:23: it kept
every finished stage, and ECO round 4 began from round 3's database. Its
placement repair printed the same lines as in the stopped round 4 (worst
setup -0.129 ns after repair on placement estimates, hold +0.068 ns, 15
cells added, resized or moved), as the rounds repeat at a fixed thread
count.

make ended at 19:31:15 with an error: the third part took 3:31:52, of
which ECO round 4 1:08:26, the final steps and GDS 0:23:59, and the
sign-off command with the project's checks beside it 1:59:26 (its drc
100 minutes). Beside it ran, at one thread each, the cell census, the
clock branches and the layout picture on 6_final.odb (17:35 to 17:38) and,
once the sign-off command had finished, the two ``signoff run --only``
runs with the corrected crossing entry described below.

The sign-off's verdict::

   SIGNOFF FAIL daphnite (not signed off): 26 passed; failed: crossings, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: bench_throughput_pct=100 synth_cells=47738 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.1446e+06 wire_length_um=3.6964e+06
   power_mw=107.95 period_ns=7.407 setup_slack_ns=0.12012 hold_slack_ns=0.085602
   timed_endpoints=67168 exceptions=35 excepted_endpoints=23364 max_delays_ns=7.407

The project's checks in the same run::

   scan_shift: PASS 16 chains, 10189 flip-flops, 837 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 169.4 um farthest from a group, 134 groups, 4 channels with at least 10 groups each, channel spacing up to 158.3 um
   PASS  utilization: floorplan 52.08%, 6_final.odb 58.41%, die 2580 x 2580 um, core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 8.33 mV (0.69%), VSS 6.55 mV (0.55%), limit 2.0% each, 49.34 mW at 1.25 times (39.47 mW core, ...)
   PASS  antenna-strict: no violation with metal ratio over 220, strict deck
   FAIL  fill-timing: 3 negative slacks, first setup -0.3024 ns at u_core.g_output[0].u_output.bank_data[46]$_DFF_PN0_/RESET_B, func, slow, with fill (315 s)

and the clock report (``make clocks STAGE=6_final``) below. ``--record``
wrote the run's figures to runs/signoff.csv, which is committed with them.
``sign-10.png`` is this run's routed layout.

What failed
-----------

crossings, 19 of 20 items::

   fail reset/u_core.g_*.u_fifo.wr_active: u_core.g_*.u_fifo.wr_active: matches no crossing that an earlier entry has not taken

The sign-off configuration's entry for the FIFO reset flags named
``wr_active`` and ``rd_active``. In the netlist of the repaired RTL,
synthesis merges each ``wr_active`` with a register of the same clock and
reset: on the input side with the ingress unit's ``active`` flag, which the
core-reset repair made the drop count's qualifier (runs/rtl-01.rst) and
which a synchroniser entry lists, and on the output side with input FIFO
0's ``rd_active``. The crossings themselves are in the check's table under
those names, with their schemes; only the entry's ``wr_active`` name
matched nothing. The entry now names ``rd_active`` alone (a7b682f), and
``signoff run signoff/daphnite.toml --only crossings`` with it on this
run's build, in a folder of its own, gave ``PASS crossings 20 of 20 items
passed``. The sign-off command's crossings check had not run on a netlist
of the repaired RTL before this run.

clocks, 47 of 50 items::

   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.3453 ns (at most 1.2), u_core.g_output[3].u_egress.begun_toggle$_DFFE_PN0P_/CLK at 3.978, mean 2.632; 1 of 36 port registers over
   fail port_skew/capture/slow_1p08V_125C/clk_core: 1.8392 ns (at most 1.2), u_core.u_clock_reset.u_link_reset.stage2$_DFF_PN0_/CLK at 4.472, mean 2.632; 110 of 6483 port registers over
   fail port_skew/capture/typ_1p20V_25C/clk_core: 1.2244 ns (at most 1.2), u_core.u_clock_reset.u_link_reset.stage2$_DFF_PN0_/CLK at 2.923, mean 1.699; 2 of 6483 port registers over

In the test modes clk_core reaches the clk_link registers through the link
clock mux, about 0.56 ns after their functional arrival (egress 3's shift
registers: 3.334 ns in func, 3.896 ns in capture, slow corner, from the
sign-off's clock-sink table). The 110 registers over the capture-mode bar
(later than 3.832 ns) are all on that side: egress registers, output FIFO
read-side registers and the link-credit reset synchronizer at 3.83 to 3.98
ns, and the link-reset synchronizer at 4.472 ns. That synchronizer sits
behind the five sg13g2_buf_2 that flow/eco_edits.tcl puts ahead of its
clock pins, a delay sized when it took the test clock near the root of the
tree (route-03); in this tree it hangs on a leaf at 3.586 ns (functional
mode, ``make clock-branches STAGE=6_final``), so the buffers make it the
latest register. The shift-mode miss is egress 3's ``begun_toggle``, which
the credit repair added, on the same side. sign-08 read 0.942 ns in capture
mode. Both are listed in signoff/pending as ``daphnite:clocks`` rows; with
them and the crossing entry above, ``signoff run --only crossings,clocks``
on this build reads ``OPEN clocks 47 of 50 items passed``. A delay sized to
the synchronizer's own leaf and a clk_link subtree balanced against
clk_core in the test modes are not in the flow.

fill-timing: the fill of 6_final.gds, extracted on a grounded net, raises
the extracted capacitance of 56,663 of 56,964 nets, by 14.4% in all
(571.56 to 653.97 pF). Worst slack with the fill, and without it in
parentheses::

   mode     corner            setup             hold     egress setup      egress hold
   func     slow   -0.302 (+0.120)  +0.269 (+0.356)  +0.035 (+0.120)  +1.162 (+1.145)
   func     fast   +1.933 (+1.961)  +0.036 (+0.086)  +1.933 (+1.961)  +0.174 (+0.171)
   mbist    slow   -0.302 (+0.120)  +0.269 (+0.356)  +0.035 (+0.120)  +1.162 (+1.145)
   mbist    fast   +1.933 (+1.961)  +0.036 (+0.086)  +1.933 (+1.961)  +0.174 (+0.171)
   shift    slow   +1.195 (+1.384)  +0.196 (+0.261) +17.958 (+18.659)  +7.295 (+7.084)
   shift    fast   +5.450 (+5.533)  +0.063 (+0.102) +23.983 (+24.278)  +2.873 (+2.779)
   capture  slow   +1.196 (+1.384)  +0.116 (+0.285) +17.958 (+18.659)  +7.295 (+7.084)
   capture  fast   +5.450 (+5.533)  -0.008 (+0.086) +23.983 (+24.278)  +2.873 (+2.779)

The misses: setup -0.302 ns at output 0's ``bank_data[46]`` RESET_B
(recovery from the datapath reset, which now asserts on clk_core) in func
and mbist at the slow corner, and capture-mode hold -0.008 ns at output 3's
FIFO write-pointer synchronizer at the fast corner. The egress setup,
+0.035 ns with the fill, meets but is under its 0.1 ns margin. The fill
costs 0.422 ns of setup, as the trial route of runs/fill-01.rst led to
expect (0.534 ns there); the ECO closes with 0.1 ns. signoff/pending lists
it. Which fill shapes cost the time was read on the trial route
(runs/fill-02.rst), not on this layout.

Stages
------

From ``scripts/stage_times.py`` and the logs (round 4's time from the
third part's log, since the script counts it from the stopped round's
first file); every stage ran at 14 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - sign-08 (5633b05), alone
     - sign-09 (f41caff), stopped
     - sign-10 (54a31fa)
   * - synthesis, floorplan, placement
     - 0:09:54
     - 0:16:32
     - 0:15:54
   * - clock tree and test-mode session
     - 0:23:41
     - 0:38:01
     - 0:36:11
   * - global route
     - 0:12:32
     - 0:21:38
     - 0:19:02
   * - detailed route
     - 0:34:42
     - stopped in its third antenna pass
     - 1:13:48 (first route 37:31, two antenna passes)
   * - ECO rounds
     - 0:47:36, 0:35:54, 0:36:58, 0:38:10
     - --
     - 1:21:11, 1:04:50, 1:17:26, 1:08:26
   * - final report, GDS with fill
     - 0:07:21, 0:08:38
     - --
     - 0:09:30, 0:14:29
   * - sign-off command and the project's checks
     - 1:29
     - --
     - 1:59:26

The tree stage's post-tree script took 1,881 s (sign-09 1,980 s; CPU
294%); why the tree stage takes 12 minutes more than sign-08's was not
read. Detailed routing's first pass found 30 antenna violations and
inserted 54 diodes; its second pass left the one violation it found
(``route: antenna pass 2, 1 violating nets before, 1 after``) and stopped,
and ECO round 1's antenna passes removed it.

ECO
---

The rounds (setup at the slow and hold at the fast corner on each round's
extraction; egress outputs one corner a session)::

   hold recovery: 153 of 1459 hold cells removed ahead of round 1
   round 1: 76 + 442 hold buffers (functional + test modes), 641 cells added, resized or moved
   eco: antenna pass 1, 32 violating nets before, 1 after
   eco: antenna pass 2, 1 violating nets before, 0 after
   eco-check func setup -0.883 hold 0.079 rules 0
   eco-check capture setup 1.396 hold 0.065 rules 0
   eco-check shift setup 1.395 hold 0.052 rules 0
   round 2: 0 + 76 hold buffers, 78 cells
   eco-check func setup 0.008 hold 0.095 rules 0
   round 3: 0 + 30 hold buffers, 76 cells
   eco-check func setup 0.056 hold 0.098 rules 0
   round 4: 0 + 15 hold buffers, 15 cells
   eco-check func setup 0.262 hold 0.086 rules 0
   eco-check capture setup 1.384 hold 0.086 rules 0
   eco-check shift setup 1.384 hold 0.102 rules 0
   egress-check slow setup 0.120 eg3_data[0] margin 0.10
   egress-check fast hold 0.171 eg0_data[2] margin 0.05
   eco: met with margin after round 4 at 17:07:50

Round 1's route left func setup at -0.883 ns; why was not read. The egress
checks passed at the tree stage (+0.108 / +0.112 ns), after global routing
(+0.246 / +0.126 ns) and in every round. The ECO again met only in its last
allowed round.

Global-route hold buffers
-------------------------

Global routing inserted 567 hold buffers (sign-08: 355). Read on
5_1_grt.odb in a one-thread session beside the second part: the repair
log starts at -1.033 ns (input 0's ``data_in[3]``), stays at -0.460 ns at
input 2's ``data_in[2]`` with a total of -0.905 ns from step 70 to step
640, while about 480 buffers go in, and ends at +0.100 ns; the buffers of
those steps repair other endpoints within the stage's 0.1 ns hold margin.
The 567 buffers' direct sinks other than hold cells are 580 pins: 255 scan
inputs (SCD; 116 of them output FIFO entries, 23 egress shift registers),
91 data inputs (60 output ``bank_data``, 16 assigner ``assign_header``, 5
ingress ``data_in``), about 226 logic-gate inputs and 8 SRAM data inputs.
After the repair input 2's ``data_in[2]`` has +0.220 ns of hold at the
fast corner behind four hold cells. 5_1_grt.odb holds 1,459 hold cells.

Before and after
----------------

Figures at the slow corner on the extracted final layout unless stated:
``flow/clock_report.tcl`` (``make clocks STAGE=6_final`` in the run),
``flow/cell_census.tcl`` on 6_final.odb, the repairs' ``RSZ-0032``
counts, the own IR check and the sign-off report. sign-08's figures are
those of runs/sign-08.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - sign-08 (5633b05)
     - sign-10 (54a31fa, ECO resumed at 712e807)
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 26 passed; crossings (configuration entry) and clocks (test-mode port skew)
   * - clk_core registers, insertion (skew)
     - 2.350 to 3.919 (1.569)
     - 2.541 to 3.511 (0.971)
   * - clk_link registers, insertion (skew)
     - 2.704 to 3.574 (0.870)
     - 2.605 to 4.133 (1.528; the latest is the link-reset synchronizer)
   * - in0..in3_clk skew; spi_sclk
     - 0.335, 0.466, 0.303, 0.407; 0.346
     - 0.340, 0.452, 0.424, 0.424; 0.344
   * - SRAM leads (window 0.55 to 0.85)
     - 0.550 to 0.792
     - 0.736 to 0.890 (slot table 0.890)
   * - forwarded clocks after their data registers
     - 0.007 to 0.041
     - 0.001 to 0.034
   * - clk_core port skew, capture, slow (bar 1.2)
     - 0.942
     - 1.839
   * - hold buffers: tree, test session, global route, ECO
     - 721, 389, 355, 655 (225 removed first)
     - 635, 263, 567, 639 (153 removed first)
   * - hold cells in the layout
     - 2,128 (34,826 um2)
     - 1,945 (31,797 um2)
   * - clock-network cells
     - 3,502 (83,430 um2)
     - 3,351 (80,763 um2)
   * - core power at the full-rate workload; sign-off BIST power
     - 39.46 mW; 107.94 mW
     - 39.47 mW; 107.95 mW
   * - worst egress setup / hold (ECO's last round)
     - +0.168 / +0.191
     - +0.120 / +0.171
   * - worst setup / hold, sign-off figures
     - +0.104 / +0.058
     - +0.120 / +0.086
   * - worst func setup / capture hold with the fill
     - not run
     - -0.302 / -0.008
