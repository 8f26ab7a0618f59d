sign-11: ``make signoff`` of the repaired RTL with the test-clock chains, no verdict
====================================================================================

The signing run of the repaired RTL with the flow's answer to sign-10's
test-mode port skew (runs/sign-10.rst). A clean clone of main into an empty
folder under /var/cache, with build/ a link to an empty build folder there,
and::

   make signoff THREADS=14 SIGNOFF_ARGS=--record

The clone was first made at 10b178d and started at 22:36 on 2026-12-28.
Synthesis, floorplan and placement finished at 22:48. The tree stage of
10b178d failed in the test session (a segmentation fault in
``get_property`` on the ends of a path search that the next search had
freed) and, on its tree, the test-clock choice counted the miso register,
which the inverted spi_sclk clocks, among the clk_core registers at 52 ns.
Both were mended in 2459334, and the tree stage was started again at
23:33. The test-clock choice of 2459334, tried by hand on the first
attempt's tree (below), showed that no clk_core trunk net brings the link
domain near the clk_core mean, and the second attempt was stopped by hand
in its tree stage at 23:47. The clone was brought to c3c5e6c, which adds
the pad chain, and the same command started again at 23:47:28 in the same folder: the
flow's stages are redone when the content of their inputs changes, so
synthesis, floorplan and placement were kept and the tree stage began
again. c3c5e6c differs from 10b178d only in flow/cts_post.tcl,
flow/eco_edits.tcl, flow/port_skew.tcl and flow/sta_load.tcl.

Stages of this third attempt (the log; 14 threads)::

   synthesis, floorplan, placement    22:36 to 22:48
   tree and test-mode session         23:47:28 to 00:26:07 (tree 37:02)
   global route                       00:26:07 to 00:49:54
   detailed route                     00:49:54 to 01:54:54 (first route 40:06, one antenna pass)
   ECO round 1                        from 01:54:54, stopped by hand at 02:11

Its first route gave the measurement below that led to the multiplexer
buffer of 6794087, and the run was stopped by hand in ECO round 1, whose
first session had read func setup -0.634 ns and hold +0.004 ns on the
route's extraction, removed 167 of 1,306 hold cells by the hold recovery
and buffered 32 register clock pins. The clone was brought to 6794087,
which differs from c3c5e6c only in flow/cts_post.tcl, and the same command
started again at 02:11:49, from the tree stage. This fourth attempt::

   tree and test-mode session         02:11:49 to 02:56 (tree 42:48)
   global route                       to 03:18:43
   detailed route                     03:18:43 to 04:22:46 (first route 41:42, one antenna pass)
   ECO round 1                        from 04:22:46 (func setup -0.502 ns, hold -0.002 ns
                                      on the route's extraction; 183 hold cells removed)

Test-clock chains
-----------------

sign-10's capture-mode port skew came from the clk_link registers (runs/sign-10.rst).
The link clock multiplexer lies beside them, at (1798, 1440) um on the
first attempt's tree, 1.4 mm from the clk_core pad and 0.7 mm from the
trunk's root (Manhattan), and the clk_link tree below it is seven to eight buffers deep
(``make port-skew`` and a walk of the tree on that tree's test session,
placement estimates, slow corner). From the best trunk net, the output of
the trunk's second buffer, its test input came at 1.376 ns, 0.84 ns after
the pad's output, and its registers at 2.946 to 3.438 ns against a
clk_core mean of 2.697 ns. The test input may now also come from the pad's
own net through a sg13g2_buf_16 beside the pad and a repeater every
600 um; on the same tree that put the registers at 2.611 to 3.104 ns (at
most 0.407 ns from the mean, against 0.741 from the trunk). On that tree
with the pad chain (the choice run by hand), through the test session and a global route of its
own, the capture-mode port registers lay at most 0.639 ns from their mean
(shift 0.526 ns), against 0.883 ns with the trunk tap.

The third attempt's tree chose, for each domain (``cts:`` lines of the log,
placement estimates, slow corner, clk_core mean 2.475 ns)::

   in0_clk   from the pad chain   2.315 to 2.625 ns, 0.160 ns from the mean at most
   in1_clk   from the trunk       2.294 to 2.684 ns, 0.208
   in2_clk   from the trunk       2.368 to 2.768 ns, 0.293
   in3_clk   from the trunk       2.330 to 2.715 ns, 0.240
   clk_link  from the pad chain   2.645 to 3.138 ns, 0.662
   spi_sclk  from the trunk       2.125 to 2.942 ns, 0.467

The test session put no buffer ahead of the link-reset synchronizer
(``eco: link-reset synchronizer clock at 3.130 ns behind 0 buffers,
port-register mean 2.649 ns``); sign-10's five fixed buffers had made it
the latest port register, 1.84 ns after the mean.

Port-register arrivals (``flow/port_skew.tcl``, slow corner; it selects
6,483 capture-mode and 36 shift-mode registers, the counts that the
sign-off command gave on sign-10's netlist):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database, parasitics
     - capture: mean, range
     - worst from the mean
     - shift: worst
   * - 5_1_grt.odb, a global route of its own
     - 3.063, 2.309 to 3.649
     - 0.754 (input 0's ingress registers, early)
     - 0.810 (input 0's ``drop_gray[0]``, early; mean 3.119)
   * - 5_route_base.odb, extracted (wire capacitance x 1.12)
     - 2.775, 2.112 to 3.800
     - 1.025 (egress 3's ``data_q[0]``, late; 7 registers over 1.0)
     - 0.893 (egress 3's ``begun_toggle``, late; mean 2.905)
   * - with the multiplexer buffers (6794087): 5_1_grt.odb, a global route of its own
     - 3.030, 2.267 to 3.663
     - 0.763 (input 0's ingress registers, early)
     - 0.765 (input 0's ``drop_gray[0]``, early; mean 3.032)
   * - with the multiplexer buffers: 5_route_base.odb, extracted (wire capacitance x 1.12)
     - 2.735, 2.164 to 3.501
     - 0.766 (egress 3's ``begun_toggle``, late; none over 0.9)
     - 0.681 (the same register, late; mean 2.820)

The latest capture-mode registers on the global route are output 1's and
2's ``bank_data`` registers (clk_core, 3.64 to 3.65 ns); the link domain is
no longer at either end. The earliest in both modes are input 0's
registers, whose test clock the tree stage took from the pad chain: 0.160 ns
from the clk_core mean at most on placement estimates, 0.75 to 0.81 ns
early on the global route, where the clk_core trunk comes later against
the chain's buffered wire.

On the extraction of the first route the link side is again the latest:
egress 3's registers, begun_toggle of outputs 2 and 3, output 3's FIFO
read side and the two reset synchronizers at 3.77 to 3.80 ns, against a
mean of 2.775 ns. The link clock multiplexer's test input comes at
1.322 ns (the pad chain: buffer at 0.608 to 0.880 ns, repeater at 1.014 to
1.254 ns) and its output at 1.894 ns: the sg13g2_mux2_2 drives the
clk_link tree's two first buffers, 0.65 and 0.40 mm away, at 0.53 ns of
slew. The spi and input 0 and 1 multiplexers take 0.35, 0.32 and 0.28 ns.
The tree stage's placement estimates had given the link multiplexer
0.18 ns. 6794087 puts a sg13g2_buf_16 behind each of the six clock
multiplexers after the tree; on the first attempt's tree with placement
estimates it moves the link domain to 2.427 to 2.920 ns (from 2.611 to
3.104), 0.270 ns from the clk_core mean at most.

The fourth attempt's tree, with the multiplexer buffers, chose the pad
chain for input 0 and the link domain and trunk nets for the others, and
put the link domain at 2.461 to 2.954 ns against a clk_core mean of
2.475 ns, 0.478 ns from it at most (placement estimates; 2.645 to 3.138 ns
in the third attempt). Its test session again put no buffer ahead of the
link-reset synchronizer (2.950 ns against a port-register mean of
2.628 ns). On its global route the latest capture-mode registers are
output 1's ``bank_data`` (clk_core) and the earliest input 0's registers,
as in the third attempt.

On the extraction of the fourth attempt's first route the capture-mode
port registers lie 0.766 ns from their mean at most, against 1.025 ns on
the third attempt's and 1.839 ns in sign-10's sign-off, and the shift-mode
ones 0.681 ns (0.893, 1.345). The latest are again on the link side
(egress 3, begun_toggle of outputs 2 and 3, the reset synchronizers at
3.47 to 3.50 ns) and the earliest input 0's registers (2.164 ns, 0.571 ns
before the mean). These are the project's own reading before the ECO; the
ECO rounds still follow, and the sign-off command has not read this
layout.

The last ECO round read in the fourth attempt, on its own extraction::

   eco: antenna pass 1, 36 violating nets before, 0 after
   eco-check func setup 0.112 hold 0.095 rules 5
   eco-check capture setup 1.525 hold 0.095 rules 5
   eco-check shift setup 1.525 hold 0.093 rules 5
   egress-check slow setup 0.136 eg3_data[0] margin 0.10
   egress-check fast hold 0.171 eg0_data[2] margin 0.05

These lines were first recorded here as round 1's. sign-12
(runs/sign-12.rst) repeats this attempt to the picosecond up to its global
route, and its round 1 ends with func setup 0.176 ns, hold 0.049 ns and two
design-rule misses, and its round 2 with the timing, rules and egress
figures above, so these are most likely round 2's; the antenna line above
is round 1's in sign-12. The log of this attempt was not kept, so this was
not read from it.

The run was still in the ECO when the record was last written; a
whole run of this flow takes about ten hours here (sign-10), so no
verdict was reached.
