sign-04: ``make signoff`` from a clean checkout of 3ae8ba2, SIGNOFF PASS
========================================================================

The signing run of 3ae8ba2 (main with an sg13g2_buf_4 at the SRAM inputs
behind long or slow nets before the first route, ``sram_input_buffers`` in
flow/eco_edits.tcl, called by the test-mode session after the tree): a
clean clone of main into an empty folder under /var/cache, with build/ a
link to an empty build folder there, and::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

started at 03:24:21 and ran every stage to GDS, the sign-off command and
the project's checks; make ended at 07:40:24 (4:16:03) without an error.
Beside it ran only single- and two-thread reads of its databases (named
below) and ``.ci/run`` on a clean clone of the same commit.

The sign-off's verdict::

   SIGNOFF PASS daphnite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: bench_throughput_pct=100 synth_cells=47749 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.2507e+06 wire_length_um=3.7705e+06
   power_mw=122.46 period_ns=7.407 setup_slack_ns=0.028012 hold_slack_ns=0.096752
   timed_endpoints=66668 exceptions=35 excepted_endpoints=23158 max_delays_ns=7.407

Every check of the sign-off command passes, and so does every project
check (below). signoff/pending holds one own row, the clock skew and
insertion targets of the Floorplan document, with this run's figures.

What changed against sign-03
----------------------------

sign-03 (runs/sign-03.rst) stopped in the ECO: each round buffered the one
SRAM input it saw over the SRAM liberty's 0.5952 ns slew limit, and the
next full route pushed another over. ``runs/sram-inputs.tcl`` lists the
slew, driver and driver-to-pin distance of every SRAM input that is not a
clock or tied. On sign-03's tree-stage database (placement estimates) and
on the extraction of its first route (the ECO's ``round1_before.slow.spef``)
it showed that the route put these nets at up to 2.8 times their
estimated slew: twelve inputs over 0.5 ns, the slot table's A_DIN[1] and
A_DIN[3] to A_DIN[7] at 0.53 to 0.72 ns (0.24 to 0.30 ns estimated, drivers
sg13g2_buf_2 266 to 338 um away), its A_BIST_EN at 0.96 ns (0.49 ns
estimated), four output-bank A_DIN at 0.50 to 0.56 ns and one output-bank
A_BIST_ADDR at 0.87 ns. The edit puts an sg13g2_buf_4 at each SRAM input
more than 250 um from its driver or over 0.35 ns on placement estimates,
driving that pin alone, before the first route. Tried on sign-03's
tree-stage database before the run, it took 387 inputs, all twelve among
them, each new buffer within 50 um of its pin.

In this run, the test-mode session's log gives ``eco: 387 SRAM inputs
buffered at the pin``. ``runs/sram-inputs.tcl`` on the run's
``5_route_base.odb`` with the ECO's ``round1_before.slow.spef`` (two
threads, beside the run) gives no SRAM input over 0.5 ns on the first
route: the worst is output 0 bank 1 A_DIN[8] at 0.451 ns (an sg13g2_buf_2
246 um away, just inside both thresholds), and two inputs are over
0.4 ns. No ECO round took an SRAM input (``eco: 0 SRAM inputs over 0.5 ns
taken with them`` in each).

Stage wall times (``scripts/stage_times.py`` on the build folder):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time
   * - synthesis
     - 0:00:30
   * - floorplan
     - 0:00:41
   * - placement
     - 0:06:07
   * - clock tree, with the SRAM, egress and test-clock hooks
     - 0:17:28
   * - test-mode session after the tree (``cts_test.tcl``)
     - 0:00:50
   * - global route with repair
     - 0:06:00
   * - detailed route with antenna repair
     - 0:36:55
   * - fill cells
     - 0:00:03
   * - ECO round 1 (two sessions, full route, three mode reports)
     - 0:39:54
   * - ECO round 2
     - 0:38:17
   * - ECO round 3
     - 0:37:54
   * - final report
     - 0:05:11
   * - GDS with seal ring and fill
     - 0:06:13
   * - total to GDS
     - 3:16:02
   * - sign-off command (beside the project's checks), 06:40:36 to 07:29:34
     - 0:49
   * - project's checks (stricter antenna deck the longest, then the clock report)
     - 1:00
   * - total, 03:24:21 to 07:40:24
     - 4:16:03

Global route ended with no overflow (Metal2 35.4%, Metal3 31.7% usage).
The ECO rounds, from the stage log and the rounds' logs (setup at the
slow corner and hold at the fast one, on the extraction of each round's
own route; rules counts slew and capacitance misses off the pad pins)::

   round 1: 15 nets buffered for slew or capacitance, 5 + 365 hold buffers, 3,711 cells changed
   eco-check func setup -0.018 hold 0.088 rules 2
   eco-check capture setup 1.348 hold 0.019 rules 2
   eco-check shift setup 1.348 hold 0.032 rules 2
   round 2: 2 nets buffered, 34 test-mode hold buffers, 229 cells changed
   eco-check func setup 0.190 hold 0.060 rules 6
   eco-check capture setup 1.392 hold 0.060 rules 6
   eco-check shift setup 1.392 hold 0.101 rules 6
   round 3: 2 nets buffered, 11 test-mode hold buffers, 159 cells changed
   eco-check func setup 0.194 hold 0.098 rules 0
   eco-check capture setup 1.388 hold 0.097 rules 0
   eco-check shift setup 1.388 hold 0.099 rules 0
   eco: met with margin after round 3 at 06:29:14

Round 1 left two capacitance misses (sg13g2_inv_1 outputs at 0.35 and
0.31 pF against 0.30). Round 2 left a slew miss on a crossbar output into
output 3's FIFO entry[17] (an sg13g2_a22oi_1, 2.71 ns against 2.51; the
same net read 2.155 ns on round 1's route, so round 2's full route moved
it by 26%) and a 0.30 pF capacitance on one output-2 store_data register.
Round 3 buffered both and met. So the rounds still depend on what each
full route does to nets near their limit; this run converged at the third
and last round.

The plan's margins before fill and antenna repair (setup +0.1 ns, hold
+0.05 ns) were met on the ECO's own extraction after round 3. The ECO's
own report reads ``flow/sdc/flow.sdc``, which leaves the egress outputs
out (sign-off times them from ``func.sdc`` against their forwarded clocks),
so the +0.194 ns does not cover them. On the sign-off extraction of the
final database (6_final.odb, which holds no fill) the thinnest egress
output has +0.028 ns (below). No timing was run with the fill in.

Sign-off's worst slack per mode on its extraction of 6_final.odb, without
the fill (setup includes the
output checks, hold the output hold checks):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup, slow / typical / fast (ns)
     - Hold, slow / typical / fast (ns)
     - Note
   * - func
     - +0.028 / +1.280 / +1.955
     - +0.254 / +0.161 / +0.098
     - worst setup eg3_data[3] output; worst register-to-register setup +0.194 (slow)
   * - mbist
     - +0.028 / +1.280 / +1.955
     - +0.254 / +0.161 / +0.098
     - as func
   * - shift
     - +1.388 / +4.166 / +5.561
     - +0.254 / +0.159 / +0.099
     -
   * - capture
     - +1.388 / +4.166 / +5.561
     - +0.244 / +0.161 / +0.097
     -

Other sign-off items: port skew clk_link 0.433 ns against 0.5 (0.496 in
sign-02), the input clocks 0.156 to 0.188 ns at the slow corner;
clock-pin slew at the typical corner 102.8 ps against 150; routing with
no router violation; DRC with density 0 markers; LVS, equivalence,
crossings, antenna, power and the grid pass; IR drop at the BIST workload
0.30% (3.62 mV) at 122.46 mW; bench throughput 100%, lines 98.9%, branches
98.4%, mutants 90% (control 95%). The mutant check's notes still list the
survivors named in the Verification document (for example survivor 13,
the core reset synchronizer's first stage never reset).

Egress outputs against sign-02: eg2_data[1], sign-02's miss at -0.088 ns,
and every other egress output meet; the worst egress output is now
eg3_data[3] at +0.028 ns (+0.028 ns in sign-02 as well, +0.03 ns on
sign-03's probe), with no edit of its own. Output hold at the fast corner
is +0.183 ns at worst (eg2_frame).

The project's checks in the same run::

   scan_shift: PASS 16 chains, 10117 flip-flops, 833 shift cycles at 40 ns
   four_state: PASS egI_clk, egI_frame, egI_data and spi_miso known from 50 ns to 3 us
   PASS  spare-distance: 170.2 um farthest from a group, 134 groups, 4 channels with at least 10 groups each, channel spacing up to 163.3 um
   PASS  utilization: floorplan 51.93%, 6_final.odb 61.60%, die 2580 x 2580 um, core 1822.6 x 1822.0 um
   PASS  ir-workload: VDD 12.93 mV (1.08%), VSS 8.75 mV (0.73%), limit 2.0% each, 68.09 mW at 1.25 times (54.47 mW core, 125.11 mW of I/O cells left off the grid), workload activity of workload.vcd, extracted parasitics
   PASS  antenna-strict: no violation with metal ratio over 220, strict deck

The clock report (``make clocks STAGE=6_final``, slow corner, extracted),
the last of the project's checks::

   clock      sinks        count  min (ns)      mean       max      skew
   clk_core   registers     6277     2.764     3.301     4.158     1.394
   clk_core   srams            9     2.322     2.477     2.664     0.342
   clk_link   registers      746     2.975     3.315     4.128     1.153
   in0_clk    registers      759     1.750     1.945     2.048     0.298
   in1_clk    registers      756     1.450     1.751     1.859     0.409
   in2_clk    registers      756     1.586     1.786     1.894     0.308
   in3_clk    registers      759     1.583     1.863     1.998     0.415
   spi_sclk   registers       87     1.384     1.575     1.731     0.347
   SRAM leads (read registers' mean arrival less the SRAM's clock):
   output 0 banks 0.802, 0.559; output 1 banks 0.614, 0.674;
   output 2 banks 0.736, 0.744; output 3 banks 0.704, 0.704; slot table 0.531
   eg0_clk pad input  3.534 ns, data registers  3.517 to  3.525 ns (5)
   eg1_clk pad input  3.385 ns, data registers  3.374 to  3.378 ns (5)
   eg2_clk pad input  3.491 ns, data registers  3.466 to  3.480 ns (5)
   eg3_clk pad input  3.801 ns, data registers  3.761 to  3.772 ns (5)

The clock skew and insertion targets of the Floorplan document stay
missed (clk_core 1.394 ns of skew and 4.158 ns of insertion against 0.75
and 3.5; clk_link 1.153 and 4.128; in1_clk, in3_clk and spi_sclk 0.409,
0.415 and 0.347 ns against 0.3), after the three tree structures of
cts-01 to cts-03; they are the row left in signoff/pending. The SRAM
leads, 0.531 to 0.802 ns, meet 0.7 +/- 0.15 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Figure
     - signoff-04 (route-06, by hand)
     - sign-02 (4beb2c8)
     - sign-04 (3ae8ba2)
   * - Verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL, 27 passed, slack failed
     - SIGNOFF PASS, 28 passed
   * - Worst setup, slow corner (ns)
     - -0.048 (clk_core)
     - -0.088 (eg2_data[1])
     - +0.028 (eg3_data[3])
   * - Worst hold (ns)
     - +0.062
     - +0.068
     - +0.097
   * - Capacitance misses
     - 1 (321.3 fF against 300)
     - 0
     - 0
   * - clk_link port skew (ns, limit 0.5)
     - not in its record
     - 0.496
     - 0.433
   * - clk_core register skew / insertion (ns)
     - 1.40 / 4.44
     - 1.401 / 4.181
     - 1.394 / 4.158
   * - Full-rate IR, own check, VDD / VSS
     - --
     - 1.10% / 0.74%
     - 1.08% / 0.73%
   * - Run, clean checkout to verdict
     - not rebuildable
     - 5:07:53
     - 4:16:03

The layout picture, runs/layout.png, is of this run's ``6_final.odb``
(``flow/layout_png.py``, one thread, after the run's GDS).

Views and BIST on the final netlist
-----------------------------------

After ``make signoff`` ended, in the run's folder and on its results,
side by side at four threads each, from about 07:42 (views ended at
07:45:59, mbist-final at 07:55:31)::

   make views THREADS=4
   make mbist-final THREADS=4

``make views`` built the 14 hand-off views from sign-off's final netlist,
parasitics and GDS and read each back (``views_manifest: sign-off PASS
judged 6_final.odb, 6_final.gds``; the GDS 2580 um square with seal ring
and fill, the LEF with 66 pins, the power netlist with 61,800 instances,
the slow, typical and fast Liberty views with 132 path ends each, written
one corner a session); the pad map (80 pads) and the scan chain table (16
chains, 10,117 flip-flops) match the integration notes, so
``make views-chains`` was not needed. ``make mbist-final`` gave::

   PASS  mbist-final: 9 of 9 macros pass, BIST_STATUS 41ff, slow-corner SDF on every timed standard cell and pad, SRAM access time from the model

with the SRAMs' clock-to-output at the model's 1.0 ns, as in sign-01,
since Icarus matches no IOPATH to their bus paths (the run's own note).
