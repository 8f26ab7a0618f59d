sign-03: ``make signoff`` from a clean checkout of e419312, stopped by the ECO
==============================================================================

The signing run of e419312 (main with the shorter second delay stage on
four egress data lines, ``egress_gated_lines``, runs/egress-01.rst, and
sign-02's slack row taken out of signoff/pending): a clean clone of main
into an empty folder under /var/cache, with build/ a link to an empty
build folder there, and::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

started at 21:40:43. It ran synthesis, floorplan, placement, the tree,
global and detailed route and three ECO rounds, and make stopped at
01:56:13 (4:15:30) with::

   eco: timing or design rules still missed after 3 rounds
   make: *** [flow/flow.mk:112: .../5_eco.odb] Error 1

The ECO stage stops with an error when it does not converge, as the flow
intends, so no final database, GDS, sign-off verdict or project check
came from this run. sign-02 stays the last run with a verdict.

Stage wall times (``scripts/stage_times.py`` on the build folder):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time
   * - synthesis
     - 0:00:30
   * - floorplan
     - 0:00:39
   * - placement
     - 0:06:19
   * - clock tree, with the SRAM, egress and test-clock hooks
     - 0:17:03
   * - test-mode session after the tree (``cts_test.tcl``)
     - 0:00:39
   * - global route with repair
     - 0:06:25
   * - detailed route with antenna repair
     - 0:47:03
   * - fill cells
     - 0:00:04
   * - ECO round 1 (two sessions, full route, three mode reports)
     - 0:52:22
   * - ECO round 2
     - 1:01:44
   * - ECO round 3
     - 1:02:28
   * - total to the ECO's stop
     - 4:15:16

The tree-stage edit acted: the test-mode session's log gives
``eco: 4 egress delay lines with a shorter second stage``, and
``runs/egress-01.tcl`` on this run's ``4_cts.odb`` (slow and fast corner,
one thread each, the "before" report, which here already holds the edit)
gives the egress-01 "after" figures: eg0_data[0] +0.26, eg2_data[0]
+0.25, eg2_data[1] +0.31 ns setup; fast hold of the four lines +0.21 to
+0.29 ns. The worst egress setup at the tree stage is eg3_data[3] at
+0.09 ns, one of the lines the edit does not touch (sign-02: +0.09 at the
tree stage, +0.028 on the sign-off extraction of 6_final.odb).

The ECO rounds, from the stage log (setup at the slow corner and hold at
the fast one, on the extraction of each round's own route; rules counts
slew and capacitance misses off the pad pins)::

   eco: round 1: 15 nets buffered for slew or capacitance, 367 test-mode hold buffers, 3,047 cells changed
   eco-check func setup -0.169 hold 0.071 rules 2
   eco-check capture setup 1.369 hold 0.046 rules 2
   eco-check shift setup 1.369 hold 0.065 rules 2
   eco: round 2: 1 net buffered, 43 test-mode hold buffers, 1,344 cells changed
   eco-check func setup 0.122 hold 0.074 rules 1
   eco-check capture setup 1.360 hold 0.074 rules 1
   eco-check shift setup 1.360 hold 0.061 rules 1
   eco: round 3: 1 net buffered, 15 test-mode hold buffers, 159 cells changed
   eco-check func setup 0.208 hold 0.099 rules 1
   eco-check capture setup 1.371 hold 0.099 rules 1
   eco-check shift setup 1.371 hold 0.099 rules 1
   eco: timing or design rules still missed after 3 rounds

Timing met the plan's margins after round 2 and again after round 3
(setup +0.208 ns, hold +0.099 ns in every mode on the ECO's extraction).
What stopped the stage is one slew miss per round, each on a different
net, read from the rounds' func reports:

- round 1: an sg13g2_nand3_1 (``_63893_``) output at 2.63 ns against
  2.51, buffered in round 2;
- round 2: the slot table SRAM's ``A_DIN[1]`` at 0.62 ns against its
  0.5952 ns pin limit, buffered in round 3 (after ``place20362``, an
  sg13g2_buf_2);
- round 3: the same SRAM's ``A_DIN[0]`` at 0.63 ns, a net that was inside
  its limit in round 2's report.

Cause, as first read from the three rounds: the slot table's data inputs
sit close to the SRAM liberty's 0.5952 ns limit, and each round's full
route moves their slews, so a net the round did not touch tips over (the
guide round below shows the move can be far more than a few percent). The
ECO's limit buffers take only the pins that are over their limit on the
round's extraction (``limit_buffers`` in flow/eco_edits.tcl), with no
margin, so the stage chases one net per round. After the run
``limit_buffers`` also takes every SRAM input over 0.5 ns (16% under the
0.5952 ns limit; clock pins and drivers that are already an sg13g2_buf_8
excepted). Run in one session on round 3's database with round 3's slow
extraction, it takes six such inputs with the one over its limit::

   eco: SRAM input near its slew limit: u_core.g_output[0].u_output.u_bank_1.u_macro/A_DIN[27] 0.512 ns
   eco: SRAM input near its slew limit: u_core.g_output[0].u_output.u_bank_1.u_macro/A_DIN[24] 0.500 ns
   eco: SRAM input near its slew limit: u_core.g_output[2].u_output.u_bank_0.u_macro/A_DIN[31] 0.560 ns
   eco: SRAM input near its slew limit: u_core.g_output[2].u_output.u_bank_0.u_macro/A_DIN[29] 0.511 ns
   eco: SRAM input near its slew limit: u_core.g_output[3].u_output.u_bank_0.u_macro/A_DIN[31] 0.522 ns
   eco: SRAM input near its slew limit: u_core.u_assigner.u_table.u_macro/A_BIST_EN 0.882 ns
   eco: 6 SRAM inputs over 0.5 ns taken with them
   eco: 7 nets over their slew or capacitance limit buffered

(A_BIST_EN's own limit is 1 ns.)

A guide round with it (not part of any signing run): ``flow/eco_rounds.sh``
of de91e74 with ``ECO_ROUNDS=1`` and eight threads on sign-03's
``5_route_base.odb`` and ``5_route.sdc``, work folder of its own, 02:03:51
to 02:56:18. Round 1 took six SRAM inputs over 0.5 ns with the fifteen
nets over their limits (21 buffered; the slot table's A_DIN[1], round 2's
miss in sign-03, among them at 0.526 ns) and ended with::

   eco-check func setup -0.087 hold 0.083 rules 1
   eco-check capture setup 1.355 hold 0.039 rules 1
   eco-check shift setup 1.354 hold 0.077 rules 1

The one rule left is again a slot table data input: A_DIN[2] at 0.80 ns
against 0.5952, a net that was under 0.5 ns before the round (it was not
taken). Read on that round's database with its slow extraction: the slot
table's A_DIN[0] to [7] nets each have three loads; the four taken by a
limit buffer now show 0.18 to 0.26 ns behind an sg13g2_buf_8, while
A_DIN[2] (0.80 ns) and A_DIN[0] (0.53 ns) are still driven by the
sg13g2_buf_2 that placement repair put 100 to 150 um from the macro. So
the jump is not a few percent: A_DIN[2] went from under 0.5 to 0.80 ns in
one route, which reads as a detour of that net near the slot table after
the new buffers took their tracks. The margin alone does not make the
ECO converge. What the reading points at instead, not yet made: give
every data input of the slot table a strong driver before the first
route (all eight sg13g2_buf_2, not only those over a threshold), and look
at the routing congestion at the slot table's pin edge.

Egress outputs on the routed round-3 database (a probe, not sign-off):
``flow/sta_load.tcl`` with func.sdc alone (flow.sdc false-paths the
egress outputs), round 3's own func extraction at each corner, one
thread, reporting the 20 egress ports only::

   slow corner, setup: eg3_data[3] +0.03, eg2_data[1] +0.15, eg3_data[1] +0.17,
                       every other egress output +0.37 or more
   fast corner, hold:  eg1_frame +0.19, eg2_data[2] +0.19, eg2_frame +0.19,
                       eg3_frame +0.22, every other egress output +0.23 or more

So the shorter second stage moved eg2_data[1] from sign-02's -0.088 ns
(sign-off, extraction of 6_final.odb) to +0.15 ns on this probe, and the four lines keep
at least +0.19 ns of fast hold. eg3_data[3] at +0.03 ns is the thinnest
egress output and carries no edit. These figures come from the ECO
database before fill, final repair and the sign-off extraction, and
are not signed off.

Against sign-02:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - sign-02
     - sign-03
   * - end
     - SIGNOFF FAIL, 27 passed, slack failed
     - make stopped in the ECO, no verdict
   * - ECO rounds
     - 3, rules 0 after round 3
     - 3, rules 1 after each of rounds 2 and 3
   * - ECO func setup / hold after the last round
     - +0.108 / +0.068 ns
     - +0.208 / +0.099 ns
   * - eg2_data[1] setup, slow corner
     - -0.088 ns (sign-off)
     - +0.15 ns (probe on round 3)
   * - worst egress output setup
     - -0.088 ns (eg2_data[1])
     - +0.03 ns (eg3_data[3], probe)
   * - wall time to the ECO's end
     - 3:58:39
     - 4:15:30
