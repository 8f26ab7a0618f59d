sign-12: ``make signoff`` of the repaired RTL with the test-clock chains, SIGNOFF PASS
======================================================================================

The signing run of the repaired RTL with the flow of 6794087 (each test
clock from the clk_core trunk or the clk_core pad's own net, a
sg13g2_buf_16 behind each clock multiplexer, the link-reset synchronizer's
clock delay sized against the port-register mean). A clean clone of main at
330516f into an empty folder under /var/cache, with build/ a link to an
empty build folder there, and::

   make signoff THREADS=14 SIGNOFF_ARGS=--record

started at 14:57:53 on 2026-12-29. The flow of 330516f is that of 6794087;
the commits after it change documents only. During ECO round 2 the clone
was brought to f4c6664, which changes documents and signoff/pending only
(the two test-mode port-skew rows leave, below); no stage reads either, so
no stage was redone. The ECO's round cap was then raised in ec48145 (below).

Stages (the log and the results' dates; 14 threads)::

   synthesis, floorplan, placement    14:57:53 to 15:06:37
   tree and test-mode session         to 15:31:16
   global route                       to 15:43:13
   detailed route                     to 16:08:19 (24:48, no antenna violation left)
   ECO round 1                        16:08:19 to 16:44:01
   ECO round 2                        16:44:01 to 17:16:44
   ECO round 3                        17:16:44 to 17:54:43
   ECO round 4                        17:54:43 to 18:43:55; the ECO ended short of a margin
   ECO round 5                        18:53:07 to 19:24:04, met with margin
   final steps, GDS with fill         19:24:04 to 19:35:47
   sign-off command, project checks   from 19:35:47

Every stage ran 1.4 to 2.6 times as fast as in sign-11 on the machine of
that session (tree 24 against 43 minutes, detailed route 25 against 64).
Up to its first route this run repeats sign-11's fourth attempt: the same
tree choices and, on the global route, the same port-register figures to
the picosecond (capture 0.763 ns, shift 0.765 ns from the mean,
``flow/port_skew.tcl``).

ECO
---

The rounds, each on the extraction of its own route (setup at the slow
corner, hold at the fast one; rules are slew and capacitance misses off
the pads; egress outputs one corner a session)::

   hold recovery: 183 hold cells removed ahead of round 1
   round 1: 62 limit buffers, 13 + 258 hold buffers, 748 cells added, resized or moved
            antenna pass 1: 36 violating nets before, 0 after
            func setup 0.176 hold 0.049 rules 2; capture/shift setup 1.553 hold 0.049/0.051
            egress setup 0.139 (eg3_data[0]), hold 0.171 (eg0_data[2])
   round 2: 12 limit buffers, 1 + 34 hold buffers, 107 cells
            antenna pass 1: 9 before, 0 after
            func setup 0.112 hold 0.095 rules 5; capture/shift setup 1.525 hold 0.095/0.093
            egress setup 0.136, hold 0.171
   round 3: 5 limit buffers, 13 hold buffers, 13 cells
            antenna pass 2: 1 before, 0 after
            func setup 0.294 hold 0.048 rules 0; capture/shift setup 1.548 hold 0.048/0.097
            egress setup 0.136, hold 0.171
   round 4: 2 limit buffers, 1 + 13 hold buffers, 12 cells
            antenna pass 1: 7 before, 1 after; pass 2: 1 before, 0 after
            func setup 0.092 hold 0.089 rules 0; capture/shift setup 1.522 hold 0.089/0.097
            egress setup 0.136, hold 0.171
   round 5: antenna pass 1: 2 before, 0 after
            func setup 0.207 hold 0.099 rules 0; capture/shift setup 1.544 hold 0.099/0.099
            egress setup 0.144 (eg3_data[0]), hold 0.171 (eg0_data[2])
   eco: met with margin after round 5 at 19:24:04

Round 1 left two slew misses (``_44119_``, 2.69 against 2.51 ns) and
round 2 five (a crossbar net into output 3's FIFO entries, 2.61 ns); each
full route moves nets that the round before left within its margin. The
hold of rounds 1 and 3 lies 1 and 2 ps under the 0.05 ns margin that the
rounds stop at; the hold repair works to that same margin on the
extraction before the route, and the route moves it by a few picoseconds.
Round 4 repaired that hold and its route left func setup at 0.092 ns
(output 1's ``flight_last[0]``, 0.09 ns on a report of the round's database
with its slow extraction), 8 ps under the 0.1 ns margin, and the ECO ended
after its fourth and last round with ``eco: timing met after 4 rounds but
short of the 0.1 ns setup or 0.05 ns hold margin that fill and antenna
repair may take``, make stopping at 18:49.

ec48145 raises the cap to six rounds (flow/flow.mk); the cap only ends a
run that has not met, so rounds 1 to 4 are those that an unbroken run of
ec48145 gives. No stage's inputs changed, and::

   ECO_FROM_ROUND=5 make signoff THREADS=14 SIGNOFF_ARGS=--record

in the same clone, brought to ec48145, resumed at round 5 from round 4's
database at 18:53:07 (``eco: resumed at round 5 ...``), keeping every
stage before it.

sign-11's record gives ``func setup 0.112 hold 0.095 rules 5`` as its ECO
round 1; these are this run's round 2 figures, and its round 1 had ended
before them.

Port registers
--------------

``flow/port_skew.tcl`` at the slow corner on round 1's database and its own
extraction: the capture-mode port registers (6,483) lie at 2.155 to
3.507 ns against a mean of 2.714 ns, 0.793 ns from it at most; the
shift-mode ones (36) 0.698 ns from their mean of 2.801 ns. The latest are
the link-credit reset synchronizer and output 3's FIFO write-pointer
synchronizer (3.47 ns), the earliest input 0's ingress registers
(2.155 ns). The sign-off limit is 1.2 ns; on these figures the two
``daphnite:clocks`` rows left signoff/pending in f4c6664.

On round 5's database, the ECO's result, and its own extraction the
capture-mode port registers lie at 2.154 to 3.492 ns against a mean of
2.714 ns, 0.777 ns from it at most (latest output 3's FIFO write-pointer
synchronizer and read side, 3.456 ns), and the shift-mode ones 0.690 ns
from their mean of 2.802 ns.

``sign-12.png`` is the routed layout, ``flow/layout_png.py`` on
6_final.odb.

Verdict
-------

The sign-off command, started at 19:35:47 with the project's checks
beside it, ended at about 20:42 with::

   SIGNOFF PASS daphnite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: bench_throughput_pct=100 synth_cells=47738 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.1371e+06 wire_length_um=3.6815e+06
   power_mw=108.12 period_ns=7.407 setup_slack_ns=0.14377 hold_slack_ns=0.098534
   timed_endpoints=67166

crossings passed 20 of 20 items with the entry of a7b682f, and clocks 50 of
50. The test-mode port skew items (report.json)::

   port_skew/capture/slow_1p08V_125C/clk_core: 0.70696 ns (at most 1.2), u_core.g_output[3].u_egress.begun_toggle$_DFFE_PN0P_/CLK at 3.293, mean 2.586
   port_skew/capture/typ_1p20V_25C/clk_core:   0.5044 ns, egress 3's data_q[0] at 2.143, mean 1.639
   port_skew/capture/fast_1p32V_m40C/clk_core: 0.39403 ns, egress 3's data_q[0] at 1.487, mean 1.093
   port_skew/shift/slow_1p08V_125C/clk_core:   0.70696 ns, egress 3's begun_toggle at 3.293, mean 2.586
   port_skew/shift/typ_1p20V_25C/clk_core:     0.50395 ns
   port_skew/shift/fast_1p32V_m40C/clk_core:   0.39237 ns

``--record`` wrote the run's figures to runs/signoff.csv, which is
committed with them. The sign-off command read the clone at ec48145.

The project's checks
--------------------

Beside the sign-off command, in the same ``make signoff``::

   scan_shift: PASS 16 chains, 10189 flip-flops, 837 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 169.4 um farthest from a group, 134 groups, 4 channels with at least 10 groups each, channel spacing up to 158.3 um
   PASS  utilization: floorplan 52.08%, 6_final.odb 58.18%, die 2580 x 2580 um, core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 8.33 mV (0.69%), VSS 7.38 mV (0.62%), limit 2.0% each, 49.51 mW at 1.25 times (39.61 mW core, 125.13 mW of I/O cells left off the grid), workload activity of workload.vcd, extracted parasitics
   PASS  antenna-strict: no violation with metal ratio over 220, strict deck
   FAIL  fill-timing: 2 negative slacks, first setup -0.4276 ns at u_core.g_output[1].u_output.flight_last[0]$_DFF_PN0_/D, func, slow, with fill (248 s)

make ended with an error at about 20:52, from fill-timing alone; the
sign-off command had given its verdict before. fill-timing: the fill of
6_final.gds, extracted on a grounded net, raises the capacitance of
56,155 of 56,481 nets, 569.45 to 651.94 pF (+14.5%). Worst slack with the
fill, without it in parentheses::

   mode     corner            setup             hold     egress setup      egress hold
   func     slow   -0.428 (+0.144)  +0.226 (+0.323)  +0.057 (+0.144)  +1.162 (+1.145)
   func     fast   +1.941 (+1.969)  +0.079 (+0.099)  +1.941 (+1.969)  +0.175 (+0.171)
   mbist    slow   -0.428 (+0.144)  +0.226 (+0.323)  +0.057 (+0.144)  +1.162 (+1.145)
   mbist    fast   +1.941 (+1.969)  +0.079 (+0.099)  +1.941 (+1.969)  +0.175 (+0.171)
   shift    slow   +1.366 (+1.544)  +0.186 (+0.252) +18.162 (+18.660)  +7.135 (+6.885)
   shift    fast   +5.559 (+5.631)  +0.063 (+0.099) +24.182 (+24.372)  +2.773 (+2.698)
   capture  slow   +1.366 (+1.544)  +0.226 (+0.323) +18.162 (+18.660)  +7.134 (+6.885)
   capture  fast   +5.559 (+5.631)  +0.077 (+0.099) +24.182 (+24.372)  +2.773 (+2.698)

The miss is output 1's ``flight_last[0]`` (from ``wr_room`` of its FIFO),
the ECO's worst register-to-register path at +0.207 ns without the fill;
why the fill costs it 0.63 ns was not read on this layout. The egress
setup with the fill, +0.057 ns, meets but is under its 0.1 ns margin.
Every hold meets with the fill, where sign-10's capture hold missed by
0.008 ns. signoff/pending lists the check with these figures.

The clock report (``make clocks STAGE=6_final``, slow corner, extracted)::

   clock      sinks        count  min (ns)      mean       max      skew
   clk_core   registers     6342     2.477     2.813     3.406     0.929
   clk_core   srams            9     1.911     2.075     2.159     0.248
   clk_link   registers      756     2.388     2.635     3.109     0.721
   in0_clk    registers      756     1.593     1.800     1.911     0.318
   in1_clk    registers      755     1.414     1.743     1.865     0.450
   in2_clk    registers      755     1.410     1.720     1.832     0.422
   in3_clk    registers      758     1.312     1.623     1.749     0.437
   spi_sclk   registers       87     1.425     1.581     1.705     0.280

SRAM leads 0.762 to 0.837 ns (slot table 0.837), all nine inside the
0.7 +/- 0.15 ns window, so the sram-lead row left signoff/pending; each
forwarded clock comes 0.001 to 0.034 ns after its data registers. The
clk_core skew (0.929 against 0.75 ns) and the input clocks' (0.318 to
0.450 against 0.3 ns) stay open in signoff/pending's clock-skew row;
clk_link, spi_sclk and every insertion delay meet.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - sign-10 (54a31fa, ECO resumed at 712e807)
     - sign-12 (330516f, ECO resumed at ec48145)
   * - Verdict
     - SIGNOFF FAIL, 26 passed; crossings (configuration entry) and clocks (test-mode port skew)
     - SIGNOFF PASS, 28 passed
   * - clk_core port skew, capture / shift, slow (bar 1.2)
     - 1.839 / 1.345
     - 0.707 / 0.707
   * - clk_core registers, insertion (skew)
     - 2.541 to 3.511 (0.971)
     - 2.477 to 3.406 (0.929)
   * - clk_link registers, insertion (skew)
     - 2.605 to 4.133 (1.528)
     - 2.388 to 3.109 (0.721)
   * - in0..in3_clk skew; spi_sclk
     - 0.340, 0.452, 0.424, 0.424; 0.344
     - 0.318, 0.450, 0.422, 0.437; 0.280
   * - SRAM leads (window 0.55 to 0.85)
     - 0.736 to 0.890
     - 0.762 to 0.837
   * - worst setup / hold, sign-off figures
     - +0.120 / +0.086
     - +0.144 / +0.099
   * - ECO rounds
     - 4
     - 5
   * - sign-off BIST power
     - 107.95 mW
     - 108.12 mW
   * - worst func setup / hold with the fill
     - -0.302 / -0.008 (capture, fast)
     - -0.428 / +0.063 (shift, fast)

BIST on the final netlist
-------------------------

After ``make signoff`` ended, in the run's folder and on its results,
from 21:03 to about 21:18 at four threads::

   make mbist-final THREADS=4

   PASS  mbist-final: 9 of 9 macros pass, BIST_STATUS 41ff, slow-corner SDF on every timed standard cell and pad, SRAM access time from the model

with the SRAMs' clock-to-output at the model's 1.0 ns (the slow-corner
access time is about 5.2 ns), since Icarus matches no IOPATH to their bus
paths (the run's own note). ``make views`` was not run on this layout.
