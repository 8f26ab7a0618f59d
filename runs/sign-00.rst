sign-00: ``make signoff`` from a clean checkout, stopped at the ECO
===================================================================

The signing run of 49cdc5f: a clean clone of main into an empty folder
under /var/cache, with build/ a link to an empty build folder there, and::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

started at 03:33 and ended at 06:51 UTC with the ECO stage's error, so no
GDS was made and neither the sign-off command nor the project's checks
ran. Every stage up to the ECO repeated the trial cts-02 exactly (the same
clock figures and 621 test-mode hold buffers).

Stage wall times (``scripts/stage_times.py`` on the build folder):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time
   * - synthesis
     - 0:00:32
   * - floorplan
     - 0:00:43
   * - placement
     - 0:07:10
   * - clock tree, with the SRAM, egress and test-clock hooks
     - 0:16:18
   * - test-mode session after the tree (``cts_test.tcl``)
     - 0:00:53
   * - global route with repair
     - 0:09:00
   * - detailed route with antenna repair
     - 0:46:16
   * - fill cells
     - 0:00:03
   * - ECO round 1 (two sessions, full route, three mode reports)
     - 1:02:54
   * - ECO round 2
     - 0:56:58
   * - total to the stop
     - 3:20:48

The ECO rounds, from the stage log (setup at the slow corner and hold at
the fast one, on the extraction of each round's own route; rules counts
slew and capacitance misses off the pad pins)::

   eco: timing round1, before           setup -1.136, hold -0.046 (func)
   eco: round 1: 24 hold buffers (func), 348 (test modes), 4,146 cells changed
   eco-check func setup -0.017 hold 0.073 rules 6
   eco-check capture setup 1.363 hold 0.050 rules 6
   eco-check shift setup 1.363 hold 0.073 rules 6
   eco: round 2: 54 hold buffers (test modes), 1,437 cells changed
   eco-check func setup 0.258 hold 0.086 rules 8
   eco-check capture setup 1.383 hold 0.086 rules 8
   eco-check shift setup 1.383 hold 0.094 rules 8
   eco: timing or design rules still missed after 2 rounds

After round 2 the timing margins of the Design specification were met in
every mode (setup +0.258 ns, hold +0.086 ns), and the stage failed on eight
design-rule misses:

- three capacitance misses on A_DOUT[4], [6] and [11] of output 3 bank 1
  (70 to 90 fF against the macro's 60 fF), the same in both rounds, since
  ``limit_buffers`` left SRAM drivers out and the resizer, on placement
  estimates for the nets it had touched, saw them met;
- five slew misses of 3.08 ns against 2.51 on the net of ``_44452_/Y`` to
  bit 19 of output 3's four FIFO entries, which appeared only after round
  2's full route;
- a fanout of 16 on ``clkbuf_0_u_core.g_output[2].u_fifo.data_clk`` was
  reported too; fanout is not in the stage's count.

Against signoff-04 (route-06): the assigner's select, whose decode held
both of that run's misses, is registered one-hot since faf1b8f, and
neither miss recurred; setup ended at +0.258 ns against -0.048, hold at +0.086 against
+0.062, on the ECO's own extraction rather than sign-off's.

What followed:

- the ECO's limit buffers now take SRAM outputs too, with the buffer at
  the pin, and the stage allows three rounds;
- a route of only the changed nets, with the clock nets' non-default rule
  taken off (inc-01), stopped the router with DRT-1010 on untouched nets
  and was not kept;
- eco-01 runs one more round with the new limit buffers on round 2's
  database, as a trial of the change; it signs nothing off.
