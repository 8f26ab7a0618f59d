Daphnite-EBR floorplan
======================

The die is square, with 80 pads in a ring of 20 a side, the eight bank
SRAMs in one column in the east of the core and the slice-table SRAM in the
middle of the western region. The flow is OpenROAD-flow-scripts for
ihp-sg13g2, driven by ``flow/flow.mk`` with ``flow/config.mk`` as its
design configuration. Every step below is a Tcl hook in ``flow/`` that finds
its objects by query, so the scripts follow the netlist rather than a list
of coordinates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hook
     - Step
   * - ``floorplan.tcl``
     - die and core from the synthesized netlist (PRE_FLOORPLAN_TCL)
   * - ``pads.tcl``
     - pad ring, corners, fillers and bond pads (FOOTPRINT_TCL)
   * - ``scan_replace.tcl``
     - flip-flops to scan flip-flops, before the grid (POST_FLOORPLAN_TCL)
   * - ``macros.tcl``
     - bank column, slice table, halos and channel keep-outs
       (MACRO_PLACEMENT_TCL)
   * - ``tapcell.tcl``
     - rows cut under the macros and their halos
   * - ``pdn.tcl``
     - core ring, mesh, rails and the SRAM grid (PDN_TCL)
   * - ``pdn_pads.tcl``
     - links from the ring to the VDD and VSS pads (POST_PDN_TCL)
   * - ``global_place_post.tcl``
     - channel density caps turned into soft blockages before legalization,
       then the scan chains stitched and the spare groups added
       (POST_GLOBAL_PLACE_TCL)
   * - ``resize_pre.tcl``
     - design repair of the test nets with test_mode free (PRE_RESIZE_TCL)
   * - ``place_repair.tcl``
     - setup repair at both corners after detailed placement
       (POST_DETAIL_PLACE_TCL)
   * - ``cts_pre.tcl``, ``cts_post.tcl``
     - SRAM and forwarded clock pins off the tree, then back on their
       branches, and the repair after the tree (PRE_CTS_TCL, POST_CTS_TCL)
   * - ``grt_pre.tcl``
     - antenna diodes at the SRAM edges (PRE_GLOBAL_ROUTE_TCL)
   * - ``route_pre.tcl``
     - decap in the free row space (PRE_DETAIL_ROUTE_TCL)
   * - ``check_floorplan.py``
     - the placed database held to the targets of this document

Die and core
------------

The die is the largest of three figures, and ``floorplan.tcl`` prints each
of them. The first is the core at the 52% starting utilization of the
specification. The cell area is taken from the synthesized netlist as it
will be after the flow has removed the synthesis buffers and mapped every
flip-flop to its scan twin, so each flip-flop counts with the area of its
scan flip-flop and buffers do not count:

.. math::

   s_{core} = \sqrt{(A_{cells} + A_{macros}) / 0.52}

The margin between core and die edge is the seal-ring offset (70 um), the
bond pads (70 um), the pad cells (180 um) and the ring zone, which is the
ring offset (4.5 um), two rings of 20 um with 4 um between them and 10 um
of clearance to the pads, 378.5 um in all. The second figure is the pad
ring's own need, 20 pads of 80 um with a filler site beside each and a
180 um corner at each end, 2,261 um. The third is the bank column, which
needs 1,490 um for four pairs with their halos, plus the 150 um north
clearance and a halo, so 2,408 um of die.

The die is fixed at RTL freeze, and the flow then takes it from
``DIE_SIDE_UM`` in ``flow/config.mk``. The floorplan script's estimate
leaves out the tie cells that the flow adds for the flip-flops without a
reset, about 26,000 um2, so for the frozen netlist it read 50.9% where the
floorplan holds 51.9%. The fixed die was derived from the floorplan's own
cell area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - scan flip-flops
     - 10,113
   * - standard cells at the floorplan, tie cells included
     - 929,802 um2
   * - macro area
     - 794,933 um2
   * - core side at 52%
     - 1,821 um
   * - die from the core, the pad ring and the bank column
     - 2,578, 2,261 and 2,408 um
   * - die side, fixed
     - 2,580 um
   * - core
     - 379.20 to 2,201.76 um by 381.78 to 2,203.74 um
   * - starting utilization
     - 51.9%

The core's lower left corner lies on
the 0.48 um site grid and the 3.78 um row grid, so the Metal1 to Metal5
tracks (0.48 um in x and 0.42 um in y from the die origin) meet the cell
pins.

Pad ring
--------

Pads are found by query. A signal pad is the pad instance on the net of
its port, and supply pads are taken in name order from their masters
(sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and
sg13g2_IOPadIOVss). The row between the corners is split into 20 equal
slots and each pad is centred in its slot, which at the die of 2,580 um is
a pitch of 97.0 um and a gap of 17 um. I/O fillers close every gap, so
no supply pad abuts another pad. The bond pads sit on the outer side of
each pad. Each signal port is a pin on its bond pad's Metal5, because no
signal net may have a shape above the top routing layer; the bond pad's
metal runs from Metal2 to TopMetal2, and the supply ports stay on
TopMetal2.

The west and east sides are listed from south to north, the south side from
west to east and the north side from east to west. The north order puts
egress 2 next to the north-east corner, beside the top of the bank column.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads in order
   * - west
     - in0 (clk, frame, data 3 to 0), VDD, in1, VSS, clk_link, spi_sclk,
       spi_cs_n, IOVSS, spi_mosi, spi_miso
   * - south
     - in2, VDD, in3, VSS, clk_core, rst_core_n, rst_link_n, IOVDD,
       rst_spi_n, test_mode
   * - east
     - IOVSS, eg0 (clk, frame, data 3 to 0, credit), IOVDD, VDD, VSS,
       IOVSS, eg1, IOVDD
   * - north
     - VDD, eg2, VSS, IOVDD, IOVSS, VDD, eg3, VSS

Every side has a VDD and a VSS pad. The core supplies of the east side sit
in its middle, level with the middle of the bank column, and the north
side has a VDD pad at each end. The clk_link pad is near the north-west
corner, at the start of its trunk along the north band, and clk_core is in
the middle of the south side. IOVDD and IOVSS pads stand between the
egress groups, whose outputs switch the most.

Macros
------

The SRAM pins all lie on the bottom edge of the LEF view (y = 0 to
0.26 um). In each pair the bank 0 macro is therefore mirrored about the x
axis (MX), so its pins face up, and the bank 1 macro above it is unrotated
(R0), with its pins facing down into the shared channel. ``macros.tcl``
finds the banks by master (RM_IHPSG13_1P_256x64_c2_bm_bist) and takes the
output and bank number from the instance name, which synthesis flattens to
``u_core.g_output[o].u_output.u_bank_b.u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - column, from the north core edge down
     - output 3, 2, 1, 0
   * - clearance to the east and north core edges
     - 150 um, snapped down to the grid
   * - channel in each pair
     - 120 um, 123.1 um on the row grid
   * - gap between pairs, back to back
     - 20 um (two halos)
   * - halo, hard placement blockage round each macro
     - 10 um
   * - slice table (RM_IHPSG13_1P_256x32_c2_bm_bist), R0
     - centred in the western region, level with the column's middle

Every macro sits on the 0.48 um site grid and the 3.78 um row grid, both
multiples of the 5 nm manufacturing grid, and is FIRM, so the macro placer
of the flow skips them.

The channel holds its output's bank read and write registers and drain
logic. A partial blockage over each channel, inside the halos, caps the
cell density there at 40% during global placement: cells with pins on the
macros are drawn in, other logic spreads elsewhere, and the 688 signal pins
of the two macros on each channel keep their routing room. The detailed placer
treats a partial blockage as a hard one (DPL-0036 on 466 cells), so
``global_place_post.tcl`` makes the four blockages soft once global
placement has used them. An exclusive fence for the bank wrappers was tried
first and made the global placer diverge (GPL-0305), because it counted the
two neighbouring macros into each fence's area. In the trial placement each
channel holds about 480 cells of its own two bank wrappers and 400 to 650
unnamed gates and buffers, at 22% density. The egress FIFO of output 2 is
the only other unit with named cells there, 53 in its own channel and 16
in the channel of output 3.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Layers and sizes
   * - core ring
     - TopMetal1 (east and west) and TopMetal2 (north and south), 20 um
       per net, 4 um apart, 4.5 um from the core; VDD outside, VSS inside
   * - pad links
     - one per VDD and VSS pad, 30 um wide, TopMetal2 or TopMetal1 with
       TopVia2 arrays where the layer changes
   * - mesh
     - TopMetal1 vertical and TopMetal2 horizontal, 6 um per net, 4 um
       apart, 75.6 um pitch
   * - rails
     - Metal1 along the rows, 0.44 um, joined to TopMetal1 by via stacks of
       at most four cut columns
   * - edge straps
     - one extra TopMetal1 pair beside each macro halo edge that has no
       strap of the regular pitch within 20 um on the rails' side
   * - SRAM grid
     - Metal5 horizontal, 4 um per net, 20 um pitch, over each macro,
       joined down to the Metal4 pins VDD!, VDDARRAY! and VSS! and up to
       TopMetal1

The pads' supply pins do not reach the pad edge that faces the core, so
pdngen's own pad connection finds nothing to join. ``pdn_pads.tcl`` draws
the links instead. It takes each pad's supply pin that lies deepest in the
pad, runs a 30 um strap from it across the gap to its own ring, in the
widest window clear of the other net's straps, and drops a TopVia2 array
wherever the strap changes layer. On the north and south sides a VDD pad
joins the outer ring directly on TopMetal2 and a VSS pad crosses it on
TopMetal1. On the east and west sides both cross the TopMetal1 rings on
TopMetal2. Only the five VDD and five VSS pads are linked.

The east and north rings and the SRAM straps are sized for 70 mA into the
column, the BIST current at 1.25 times. TopMetal1 carries 15 mA per um of
width, so electromigration needs at least 70 / 15 = 4.7 um of ring. For
the drop, three VDD pads feed the column (one in the middle of the east
side, two on the north), so each feeds about 23 mA, which leaves the link
in both directions and is drawn off along the ring over up to 900 um. With
the draw spread evenly the drop along the ring is

.. math::

   \Delta V = \frac{I_{pad}}{2} \cdot \frac{\rho L}{2 W}

and for 0.4% of the 1.08 V slow-corner supply (4.3 mV) on TopMetal1
(0.021 ohm per square) this gives W = 0.023 x 0.021 x 900 / (4 x 0.0043),
25 um, if the ring carried all of it. The TopMetal2 mesh straps, twenty of
them across the column's height, carry part of that current in parallel,
so the ring is 20 um. Each bank takes about 8 mA per net, which spreads
over six Metal5 straps per net and the TopMetal1 straps that cross the
macro every 75.6 um, so a Metal5 strap carries about 1.4 mA against its
8 mA limit (2 mA per um over 4 um), and its drop over half a mesh pitch is
under 0.1 mV.

The static analysis of the trial placement (OpenROAD's analyze_power_grid,
slow corner, fed from the bond pads) puts 81 mW on the macros (the BIST
power in the SRAMs at 1.25 times, by macro size) and 25 mW over the
standard cells by area. The worst drop is 11.8 mV on VDD (1.09%) and
9.8 mV on VSS (0.91%), and at the macro pins 7.2 mV and 7.7 mV. These
figures rest on the macro power estimate, not on an activity run; the
sign-off figure comes from the bench's BIST run.

The rails end at every macro halo. A rail end fed from one side only, up to
a full strap pitch from its last via stack, drops about four times as much
as a rail between two straps, and the full-rate analysis of the first
routed layout found its worst VDD drop on such ends beside the bank column.
``pdn.tcl`` therefore adds a strap pair just outside any halo edge that no
regular strap feeds within 20 um. The grid's own TopVia2 arrays where the
TopMetal2 mesh crosses the TopMetal1 ring stay in place, and the pad links
leave those spans free of their own arrays, since a second array a fraction
of the cut pitch away breaks the cut width and spacing rules.

``pdn_pads.tcl`` ends with global_connect and check_power_grid on VDD and
VSS, and the flow stops if a supply pin is left unconnected.

Scan
----

Synthesis maps every register to a flip-flop with reset, and
``scan_replace.tcl`` swaps each for its scan twin (sg13g2_sdfrbpq_1) after
the floorplan and before the grid, since scan_replace fails once the grid
exists. The estimate of the die already counts the scan area. Chains are
stitched by cell location after global placement, by
``flow/scan_stitch.tcl``, which ``global_place_post.tcl`` sources as soon
as the file exists. The flow's own hook after its first global placement
does not serve, because the pads fix every port and the flow then skips
that placement.

Clock trees
-----------

The tree builder of the flow builds one tree for each clock from its pad,
with sinks clustered in sevens and buffers at most 300 um apart on long
branches, from sg13g2_buf_4 and sg13g2_buf_8 without dummy loads. Clock
nets that drive no register (the trunk) are routed on Metal4 and Metal5
under the builder's double-spacing rule, and the tree's estimates take
those layers' wire values (0.66 ohm/um against the platform's clock wire
of 2.49), while the leaves take the signal layers. On sign-06's placement
this brought most free clk_core registers from 16 stages below the pad to
10 (runs/cts-05.rst). The
kit's Liberty limits every net to a fanout of 8, clock nets included, and
a cluster of seven keeps one place free on a leaf. The builder puts the
largest buffer of its list everywhere, the repeaters of the upper levels
included, so sg13g2_buf_16 is left out of the list: at the tree stage of
sign-04's placement it cost 41.0 mW of clock power against 24.1 mW
(runs/cts-04.rst, default activity), for 0.12 ns more clk_core skew. The
release 1.1 layouts were built with sg13g2_buf_16 in the list, dummy
loads and ``-balance_levels``, which this OpenROAD ignores.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock
     - Structure
   * - clk_core
     - one balanced tree over the core from the south pad, clock gates with
       their own subtrees, the SRAM clock pins on an early branch
   * - in0_clk to in3_clk
     - a local tree beside each link's pads
   * - clk_link
     - from the west pad to the egress FIFOs and serializers in the north
       and east band, each forwarded clock on the leaf of its data registers
   * - spi_sclk
     - a local tree at the SPI pads

The SRAMs' write pins need about 1 ns of hold at the slow corner after
their clock, and a register's clock-to-output is about 0.44 ns, so a macro
clock must lead the registers that drive it by at least 1.0 - 0.44 = 0.56
ns. The lead is set to 0.7 ns (SRAM_CLOCK_LEAD_NS), which leaves 0.14 ns
for wire and variation and adds 0.7 ns to the read path. ``cts_pre.tcl``
takes A_CLK and A_BIST_CLK of every macro off the clock net before the
tree is built. ``cts_post.tcl`` then finds the mean late arrival of the
registers on the macro's A_DOUT pins and walks up the tree from their
leaf to the clock multiplexer, above the last clock gate, so the branch is
never gated. Each macro gets its own sg13g2_buf_4 at its clock pin, and the
three tree nets whose arrival is nearest the target are tried as its input.
The one that gives the lead nearest 0.7 ns is kept, on a net with fewer
than eight loads.

Each egress group's four data registers, its strobe register and the input
of its clock pad share one new leaf buffer (sg13g2_buf_16), fed at first
from the net that clocked data_q[0]. The pad and its data therefore leave
the tree at the same point, and a full leaf never has to take the pad. The
four leaves hang at different depths of the clk_link tree, so each leaf
buffer may then move up its own branch, through tree buffers only, to the
net that brings its registers nearest the earliest of the four (on
placement estimates at the slow corner), and after global routing again,
on global-route estimates, with each tap tried by an incremental global
route (flow/grt_post.tcl). The test session puts no
clock-pin buffer on these registers, since a buffer on the registers alone
would put the data behind the pad's clock. In signoff-05, with an
sg13g2_buf_8 at each leaf, fixed feeds and such buffers on egress 3,
clk_link port skew was 0.797 ns against 0.5 and eg3 output setup
-0.252 ns; in sign-01 they were 0.469 ns and -0.099 ns (on eg3_frame
alone). The first cell of eg3_frame's delay line, placed beside its
register, drove the 526 um wire to the second, beside the pad. The
tree-stage edits (``egress_delay_placement`` in flow/eco_edits.tcl) now
move the first cell of any egress delay line that stands over 100 um from
its second to the second's place, so that the register drives the long
wire (runs/egress-00.rst). In sign-02 clk_link port skew was 0.496 ns and
the egress output setup -0.088 ns, on eg2_data[1] alone (eg3_frame
+0.386 ns): that output is one of the four whose path has a gate and a
buffer between the delay line and the scan-out multiplexer. sign-04,
with a shorter second delay stage on those four lines
(``egress_gated_lines``, runs/egress-01.rst), meets every egress output
(worst setup +0.028 ns on eg3_data[3], worst output hold +0.183 ns at the
fast corner) and gives clk_link port skew 0.433 ns. There the second
delay stage of eg3_data[3] drove a 630 um wire to its multiplexer beside
the pad, so the edits now also move each egress pad's driver to the
core's edge beside the pad and each second stage beside its load when
they stand over 100 um apart (runs/egress-02.rst). In sign-05 the worst
egress setup was +0.109 ns (eg2_data[0]), but clk_link port skew rose to
0.648 ns with the sg13g2_buf_8 tree (runs/sign-05.rst): the placement
estimates had the four leaves within 0.10 ns, where the routed branch to
egress 3 came 0.33 to 0.59 ns late. The balancing after global routing
took their spread from 0.484 to 0.143 ns on global-route estimates, and
sign-06 gives 0.28 ns on the extraction, clk_link port skew 0.369 ns and
worst egress setup +0.148 ns (runs/sign-06.rst).

The tree builder gave the root buffer of output 2's FIFO data clock 16
loads, whatever its cluster size, against the Liberty fanout limit of 8
that sign-off applies to clock nets too. The hook therefore splits every
tree buffer with more than eight loads into copies on the same input net,
each taking at most eight loads sorted by position.

After both changes the SDC is read again with ``::clock_tree_built`` set,
clocks are propagated and timing is repaired at both corners with 0.3 ns
of setup and 0.1 ns of hold margin, then legalized. The egress ports are
set false for that repair only, because in a session with both corners a
forwarded clock's latency mixes them. They are judged one corner at a time
with ``flow/report_timing.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks (cts-00)
     - Slow arrival (ns)
     - Slow skew (ns)
     - Fast arrival (ns)
   * - clk_core registers
     - 3.13 to 3.99
     - 0.87
     - 1.64 to 2.19
   * - SRAM clock pins
     - 2.58 to 2.90
     - 0.31
     - 1.39 to 1.64
   * - clk_link registers
     - 3.13 to 4.20
     - 1.07
     - 1.52 to 2.18
   * - ingress registers
     - 1.60 to 2.39
     - 0.40 to 0.50
     - 0.70 to 1.12
   * - spi_sclk registers
     - 1.41 to 2.20
     - 0.79
     - 0.62 to 0.95

Each macro leads its read registers by 0.59 to 0.78 ns at the slow corner,
and each forwarded clock pad input is within 0.04 ns of its data registers
at both corners. The clk_core skew includes the gated subtrees.

Skew and insertion targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets follow from the timing budgets at the slow corner. A clk_core
register costs 0.44 ns of clock-to-output and up to 0.35 ns of setup, and
the sign-off takes 0.22 ns of uncertainty, so about 6.4 ns of the 7.407 ns
period is left for logic and wire. The paths that bind cross the die
(assigner to the input FIFOs, scheduler to the output units), so the
global skew between registers comes off that directly, and is held to 10%
of the period. At the fast corner the tree's delays are about 0.7 times
the slow ones, so the same tree gives about 0.5 ns of skew against hold,
which the hold repair covers with one or two delay cells on a short path.
The insertion delay is held to 3.5 ns, because the delay chains on the
test-mode inputs are sized for clocks that reach the flip-flops about 3 ns
after the tester's edge. Registers on port paths are held by the sign-off
to 300 ps of their mean at every corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Sinks
     - Skew, slow (ns)
     - Insertion, slow (ns)
     - Reason
   * - clk_core registers
     - 0.75
     - 3.5
     - setup of cross-die paths, test-mode input delays
   * - SRAM clock pins
     - lead 0.7 +/- 0.15
     - 
     - write-pin hold (0.56 ns at least), read path
   * - clk_link registers
     - 0.75
     - 3.5
     - as clk_core, and each forwarded clock within 0.05 ns of its data
   * - inI_clk and spi_sclk registers
     - 0.3
     - 
     - every register of these local trees is on a port path

Reading the route-06 layout (slow corner, sign-off parasitics) register by
register, the clk_core registers behind a clock gate arrived 3.37 to
4.44 ns after the pad edge and the free ones 3.04 to 3.73 ns, with 15 to
19 buffers on the way, so the gated subtrees set the maximum and the
skew (1.40 ns) was not intended. The latest were the bank_data registers
of output 1 behind its data gate (19 buffers). The earliest sinks were the
SRAM clock pins (2.57 to 3.03 ns), as intended. The tree builder therefore
got ``-balance_levels`` and 150 um between trunk buffers in place of 100.
The table compares the two trees after the tree stage, on placement
estimates at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Sinks
     - Route-06 tree (ns)
     - Balanced tree, 150 um (ns)
   * - clk_core registers
     - 3.35 to 4.65, skew 1.30
     - 3.05 to 4.35, skew 1.29
   * - SRAM clock pins
     - 2.77 to 3.28
     - 2.64 to 2.97
   * - clk_link registers
     - 2.14 to 4.21, skew 2.08
     - 3.25 to 4.39, skew 1.14
   * - inI_clk registers
     - skew 0.33 to 0.50
     - skew 0.31 to 0.40
   * - spi_sclk registers
     - 1.52 to 2.33, skew 0.82
     - 1.53 to 1.87, skew 0.33

The insertion came down by 0.3 ns and the clk_link and spi_sclk skews by
half, and the test-mode hold repair after the tree needed 621 hold buffers
against 1,422 on the route-06 tree. The clk_core skew did not change:
level balancing counts buffers, but the output FIFO entry gates
(u_core.g_output[k].u_fifo.g_entry[j].u_clock_gate, 66 registers each)
still arrive 0.6 to 0.8 ns after the mean (4.0 to 4.35 ns), and the SRAM
read registers of output 1 bank 0 sit at 4.1 to 4.2 ns at the end of a
long free branch. These two groups set the maximum, and the clk_core and
clk_link targets are not met.

Moving each late gate's clock input to an earlier tree net, as the SRAM
branches are taken, was tried on the tree alone (run cts-03): 72 gates
moved to trunk nets with fanout to spare, and the clk_core skew fell from
1.29 to 1.14 ns, but every register arrived 0.24 ns later, since the
gates' long wires loaded the trunk, and the maximum then sat on ungated
leaves by the output banks (4.28 to 4.36 ns) and on the link-reset
synchronizer. The free leaves alone spread from 3.1 to 4.3 ns, so the
gated branches are only part of the skew. The change was not taken. A
gate tap needs a buffer of its own beside the gates, so that the trunk
takes one load, and the free leaves by the banks need balancing first;
neither is built, and the clk_core and clk_link skew and insertion
targets stay open.

The final layouts give the figures below (``flow/clock_report.tcl`` on
``6_final.odb``, slow corner, extracted). route-06 had the tree of the
stock settings; eco-01 and the signing runs have the balanced tree, and
sign-01, sign-02 and sign-04 also the egress leaf balancing and the
fanout split above.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Sinks
     - route-06 (ns)
     - eco-01 (ns)
     - sign-01 (ns)
     - sign-02 (ns)
     - sign-04 (ns)
     - sign-05 (ns)
     - sign-06 (ns)
   * - clk_core registers
     - 3.04 to 4.44, skew 1.40
     - 2.77 to 4.17, skew 1.40
     - 2.71 to 4.07, skew 1.37
     - 2.78 to 4.18, skew 1.40
     - 2.76 to 4.16, skew 1.39
     - 2.89 to 4.64, skew 1.75
     - 2.91 to 4.62, skew 1.71
   * - clk_link registers
     - 1.68 to 3.70, skew 2.02
     - skew 1.24
     - 3.02 to 4.14, skew 1.11
     - 3.02 to 4.10, skew 1.08
     - 2.98 to 4.13, skew 1.15
     - 3.03 to 4.28, skew 1.25
     - 3.04 to 4.30, skew 1.26
   * - in0_clk to in3_clk registers, skew
     - --
     - 0.30, 0.41, 0.31, 0.42
     - 0.30, 0.40, 0.31, 0.41
     - 0.29, 0.40, 0.31, 0.41
     - 0.30, 0.41, 0.31, 0.42
     - 0.28, 0.38, 0.26, 0.38
     - 0.27, 0.39, 0.26, 0.39
   * - spi_sclk registers, skew
     - --
     - 0.35
     - 0.35
     - 0.35
     - 0.35
     - 0.34
     - 0.34
   * - SRAM lead
     - 0.50 to 0.86
     - 0.56 to 0.81
     - 0.51 to 0.79
     - 0.57 to 0.80
     - 0.53 to 0.80
     - 0.61 to 0.96
     - 0.62 to 0.95

sign-05 and sign-06 have the tree of sg13g2_buf_4 and sg13g2_buf_8; the
others have sg13g2_buf_16 repeaters. In sign-02 in0_clk and the SRAM lead meet their
targets, and in sign-04 in0_clk and eight of the nine leads (the slot
table's, 0.531 ns, is 0.019 ns under its window). The sg13g2_buf_8 tree
of sign-05 costs 0.35 ns more clk_core skew on the final layout, puts
output 0 bank 0's lead at 0.956 ns, and brings egress 3's leaf 0.33 to
0.59 ns after the other three, where the tree stage's placement estimates
had them within 0.10 ns, so sign-off's clk_link port skew fails at
0.648 ns (runs/sign-05.rst). sign-06, with the egress leaves balanced
again after global routing, passes it at 0.369 ns and keeps the rest of
sign-05's tree (runs/sign-06.rst). The clk_core and clk_link skew and
insertion, the skew of in1_clk and in3_clk and the SRAM lead stand in
signoff/pending with the sign-06 figures. The signing run of the
upper-metal trunk, sign-07, stopped in the ECO on one capacitance miss.
On its round-3 extraction clk_core reads 2.349 to 3.922 ns (skew 1.574),
clk_link 2.700 to 3.571 ns (skew 0.871) and the SRAM leads 0.555 to
0.791 ns, with the trunk 76% on Metal4 and Metal5 (runs/sign-07.rst).
Its signing run with a fourth ECO round, sign-08, is signed off and reads
on the final extraction clk_core 2.350 to 3.919 ns (skew 1.569), clk_link
2.704 to 3.574 ns (skew 0.870), in0..in3_clk 0.335, 0.466, 0.303 and
0.407 ns and the SRAM leads 0.550 to 0.792 ns; clk_core's skew there is
set by the spread within each kind of branch, 0.52 to 0.82 ns
(runs/sign-08.rst). The signing run of the repaired RTL, sign-10, is not
signed off. On its final extraction clk_core reads 2.541 to 3.511 ns
(skew 0.971), clk_link 2.605 to 4.133 ns (skew 1.528, the latest the
link-reset synchronizer behind its five delay buffers, which follow a leaf
at 3.586 ns), in0..in3_clk 0.340, 0.452, 0.424 and 0.424 ns and the SRAM
leads 0.736 to 0.890 ns. In the test modes the clk_link registers take
the test clock through the link clock mux about 0.56 ns after their
functional arrival, and sign-off's clk_core port skew fails at 1.839 ns
in capture and 1.345 ns in shift against 1.2 ns (runs/sign-10.rst).
sign-12, the repaired RTL with the test-clock chains and the multiplexer
buffers, is signed off and reads on its final extraction clk_core 2.477 to
3.406 ns (skew 0.929), clk_link 2.388 to 3.109 ns (skew 0.721),
in0..in3_clk 0.318, 0.450, 0.422 and 0.437 ns, spi_sclk 0.280 ns and the
SRAM leads 0.762 to 0.837 ns, all nine inside their window; sign-off's
clk_core port skew is 0.707 ns in capture and in shift (runs/sign-12.rst).
Read branch by branch on
sign-02's final database (``flow/clock_branches.tcl``, runs/sign-02.rst),
clk_core's skew comes from the gated branches: the tree builder brings
each clock gate's input to the arrival of the free registers, and the gate
(about 0.41 ns), the tree built behind it (up to five stages, 0.67 ns) and
a test-mode clock-pin buffer (0.34 ns) then come on top; the free tree
itself spreads 0.59 ns. clk_link's latest registers are the link-reset
synchronizer behind its five intended delay buffers (4.10 ns), then the
egress 3 data registers (3.89 ns).

In test mode every domain runs from clk_core through its clock
multiplexer, and sign-off holds every register on a port path within
1.2 ns of their mean arrival (3% of the 40 ns test period). The tree
builder treats the multiplexer's clk_core input as a sink and hangs it on
a clk_core leaf, so each domain's own tree would come on top of the whole
clk_core tree. The clock-tree hook (``flow/cts_post.tcl``) therefore gives
each multiplexer's test input a chain of its own and chooses it so that the
domain's earliest and latest registers lie nearest around the mean arrival
of the clk_core registers: either one sg13g2_buf_16 halfway between the
multiplexer and a buffer-driven clk_core trunk net (the eight trunk nets
that a first trial ranks nearest are tried), or a sg13g2_buf_16 beside the
clk_core pad on the pad's own net with a repeater every 600 um on the way
to the multiplexer, which skips the trunk's first buffers. The link clock
multiplexer lies beside the clk_link registers, far from the clk_core pad
and trunk, and the clk_link tree below it is seven to eight buffers deep,
so from a trunk net the link domain comes late: on sign-11's first tree,
with placement estimates at the slow corner, its registers lay 2.946 to
3.438 ns against a clk_core mean of 2.697 ns from the best trunk net, and
2.611 to 3.104 ns from the pad chain. ``make port-skew STAGE=...
SKEW_MODE=capture`` (``flow/port_skew.tcl``) reads the arrivals at the
registers on port paths in a test mode before sign-off, with the stage's
parasitics, a global route of its own (``GLOBAL_ROUTE=1``) or the
extraction of a routed database; the sign-off command's figure is the one
that counts: 0.707 ns in capture and in shift at the slow corner on
sign-12 (runs/sign-12.rst), against 1.2 ns.

Timing closure
--------------

The repairs before routing work on estimates, and the detailed router
lengthens the longest nets in the congested channel west of the banks by
up to 1.75 times their global route. The edits that need no routed wire
are therefore made before routing, and the last repair runs on the routed
database (``make eco``) in rounds of one repair and one route.

Test-mode edits and hold before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree, ``flow/cts_test.tcl`` reads the tree stage's database in a
session of its own and writes it back as ``4_cts.odb``, which global
routing reads. It first makes the edits of ``flow/eco_edits.tcl`` that no
repair makes:

- every egress output flip-flop becomes sg13g2_sdfrbpq_2 and every
  multiplexer in front of an egress data pad sg13g2_mux2_2, because the
  egress outputs are left out of the flow's repair (flow settings below)
  and their slowest bits had weak last stages on long nets;
- chains of sg13g2_dlygate4sd3_1 go on the inputs that reach flip-flops
  directly in the test modes, where the test clocks arrive about 3 ns after
  the tester's edge (Daphnite-EBR test modes and scan, Tester timing): six
  on rst_core_n and on each egI_credit, four on rst_spi_n and three on
  rst_link_n, ahead of all their loads, and seven on the branch of each
  scan input to its chain's first SCD pin;
- sg13g2_buf_2 go ahead of the clock pins of the link-reset
  synchronizer one at a time, in capture mode on placement estimates,
  while its later register stays more than half a buffer's delay before
  the mean of the registers on port paths, and none when it is not before
  that mean: where the tree builder hangs its two registers decides their
  clock, near the root of the clk_link tree in route-03 (1.4 ns before the
  mean) and on a late leaf in sign-10;
- the inverter in front of the miso register's clock pin moves from its
  leaf of the spi_sclk tree to the spi clock multiplexer's output, about
  0.57 ns of tree earlier, since spi_miso missed its 40 ns output budget by
  0.049 ns on route-05;
- every register clock pin with more than 0.15 ns of slew at the slow
  corner gets an sg13g2_buf_4 of its own, for registers that hang on a
  trunk net of the clock tree between leaf buffers (sign-off holds clock
  pins to 150 ps at the typical corner).

It then reads the capture-mode constraints, where every domain runs from
the clk_core pad and the functional crossings become paths of one clock,
frees the scan enable and times SCD, so that the shift paths are timed
too, and repairs hold at both corners with a 0.1 ns margin on placement
estimates. Until route-06 these edits and this repair ran on the routed
database and cost two full reroutes.

ECO rounds
~~~~~~~~~~

Each round (``flow/eco_rounds.sh``, at most ``ECO_ROUNDS`` = 6) has two
sessions and a check. The first session (``flow/eco_timing.tcl``)
extracts the database with the kit's OpenRCX rules and the sign-off via
resistance, scales wire capacitance by 1.12 at the slow corner and 0.88 at
the fast one, and reads the functional constraints with ``func_scan.sdc``.
It buffers the clock pins whose slew is still over 0.15 ns, and puts an
sg13g2_buf_8 behind the driver of every pin over its slew or capacitance
limit on the extraction, taking all the net's loads, because the resizer
buffers by its own estimates and left such misses on nets routed at about
twice their bounding box (route-05: 25 slew misses up to 3.006 ns behind
sg13g2_a22oi_1 drivers, RSZ-0075, "makeBufferedNet failed"). An SRAM
output over the macro's 60 fF limit gets the buffer at its pin on the
macro edge, whence the legalizer takes it to the nearest row; the signing
run sign-00 ended two rounds with three A_DOUT pins at 70 to 90 fF, which
the resizer, on estimates, saw met. It then
repairs design rules, setup (0.1 ns margin) and hold (0.05 ns margin) at
both corners, and design rules once more on placement estimates, because
the first repair saw its own new nets without wire. The buffers also go
behind signal nets within 20% of their slew or capacitance limit, the
margin to which the resizer works, because each full route moved such
nets over the limit (sign-04: a crossbar net into output 3's FIFO entry
from 2.155 to 2.71 ns between rounds, against 2.51). Design rules are
repaired with test_mode free of its case analysis, since the resizer
skips nets that case analysis holds constant, and in the functional modes
that is the whole test_mode and scan-enable network. The session writes
the names of the cells that it added, resized or moved.

The second session (``flow/eco_test.tcl``) repairs test-mode hold as above,
but on the extraction of the route. New and resized cells of both
sessions are legalized into room made by taking out the decap around each.
The decap goes back into the free rows, and every net is routed again in
detail, followed by antenna repair and fill. A net keeps the guides of the
flow's global route unless one of its cells changed or its guides miss a
pin; the others take guides from a global route of the whole design. A
fresh global route of every net laid unchanged nets on longer guides and
cost 1.8 ns of setup (route-03). A route of only the changed nets, over
the wires read back from the database, did not converge: on route-06, with
two cells resized and their nets unrouted, the router's first pass found
1,264 violations and its second 1,233, each pass sweeping the whole die
(inc-00). The router's own report on the unchanged routed database of
sign-00 (inc-01) gives the cause: 1,118 of its 1,120 violations are
Metal1 and Metal2 spacing at the pins of clock nets, judged by the wider
spacing of the non-default rule that the tree builder gives them. With
that rule taken off the clock nets, the unchanged database was clean and a
route of 40 destroyed nets ended clean in three passes, about ten minutes
at eight threads against 28 for the full route. Built into the ECO, the
same change stopped the router in its first pass with DRT-1010
("Unsupported non-orthogonal wire") on 40 untouched nets, for a cause not
found (inc-01), so the flow still routes every net in each round.

The check runs ``flow/eco_report.tcl`` in the func, capture and shift
modes on the extraction of the round's route, and ``flow/egress_check.tcl``
on the egress outputs. The rounds stop when setup has 0.1 ns and hold
0.05 ns in every mode with no slew or capacitance miss and every egress
output has 0.1 ns of setup at the slow corner and 0.05 ns of hold at the
fast one, and the stage fails if the last round still misses timing, a
design rule or an egress margin.

The flow's own repair sets the egress outputs false (``flow/sdc/flow.sdc``),
because a session with both corners mixes the forwarded clocks' latency.
``flow/egress_check.tcl`` therefore times them in a session of one corner
from ``func.sdc`` alone, as sign-off does, on placement estimates after
the tree, on the stored guides after global routing and on the
extraction in each ECO round, and fails under those margins. On sign-04's
final database with sign-off's parasitics it gives sign-off's figure
exactly (+0.028 ns at eg3_data[3]) and fails (runs/egress-02.rst). ``make eco-report`` prints the same report of the result. The
flow's final steps read the result as ``5_route.odb``.

Routing and finishing
---------------------

Signals route on Metal2 to Metal5, with the global-route adjustments of
the flow settings below. The SRAM abstracts carry no antenna values, so
``grt_pre.tcl`` puts an sg13g2_antennanp beside every SRAM input and every
gate that an SRAM output drives, except on tie nets, and legalizes them
before global routing (1,815 diodes on the cts-00 database). The flow then repairs
antennas after global and after detailed routing.

Decap (sg13g2_decap_8 and sg13g2_decap_4) fills the free row space before
detailed routing, which routes around it. The gaps of one to three sites
stay empty until after routing, so that the router's antenna repair can
still place diodes, and the fill stage then closes them with
sg13g2_fill_1 and sg13g2_fill_2. Placed after routing, decap breaks
Metal1 spacing (M1.b), so the fill stage uses no decap. On the grt-01
database this gave 78,735 decap cells. The GDS is streamed by the flow with the kit's seal ring
(``sealring.py`` at the die size) merged into the top cell, and the kit's
``filler.py`` then adds Metal1 to Metal5 and TopMetal fill. Its Activ and
GatPoly step is left out (``no_activ``), because it does not finish on a
die of this size. ``flow/gds_fill.py`` adds that fill instead, in tiles of
4.6 by 4.2 um (a 3.4 um Activ square crossed by a GatPoly bar) kept 1.5 um
from every cell with front-end layers and out of the pads, macros and seal
ring. It also tops up Metal2 to Metal5 in 100 um tiles under 35%, since the
kit's fixed fill grid misses the narrow gaps between routes and left 22
windows of 800 um short on the first routed layout. On that layout the
kit's density deck then passed every rule (Activ 42%, GatPoly 18%, Metal2
to Metal5 41 to 56%). The timing of the layout with this fill is
checked by ``make fill-timing`` (Daphnite-EBR own checks, Timing with
metal fill).

Flow settings
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Value and reason
   * - SYNTH_HDL_FRONTEND
     - slang, for the SystemVerilog sources in ``rtl/``
   * - CORNERS
     - slow and fast, each with the standard-cell, I/O and SRAM Liberty
   * - ABC_AREA, REMOVE_ABC_BUFFERS
     - 1 and 1, the faster mapping here and no synthesis buffers in the
       area figures
   * - DONT_USE_CELLS
     - sg13g2_IOPad*, so synthesis never uses an input pad as a buffer, and
       sg13g2_buf_1, whose chains on long reset and select nets reached
       0.9 to 1.7 ns slews after routing
   * - LAYER_PARASITICS_FILE
     - ``set_rc.tcl``, the platform's wire values with the via resistance
       of the sign-off extraction (20 ohm a cut on Via1 to Via4)
   * - DONT_BUFFER_PORTS
     - 1, the ports are pads
   * - MIN and MAX_ROUTING_LAYER
     - Metal2 and Metal5; TopMetal1 and TopMetal2 carry only the grid
   * - tracks
     - 0.48 um in x and 0.42 um in y on Metal1 to Metal5
   * - global-route adjustment
     - 0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5
   * - PLACE_DENSITY
     - 0.55
   * - GPL_TIMING_DRIVEN
     - 1, so that the crossbar nets into the output units are weighted
       before routing
   * - PLACE_SETUP_MARGIN
     - 0.2 ns for the setup repair after placement
   * - CTS_CLUSTER_SIZE, CTS_BUF_DISTANCE
     - 7 and 100 um, under the kit's fanout limit of 8
   * - SKIP_CTS_REPAIR_TIMING
     - 1, the repair runs in ``cts_post.tcl`` once the SDC is read again
   * - SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN
     - 0.3 and 0.1 ns after the tree and at global route, for the 0.1 ns
       setup and 0.05 ns hold held before fill and antenna repair
   * - FILL_CELLS
     - sg13g2_fill_1 and sg13g2_fill_2, no decap
   * - NUM_CORES, OR_SEED
     - 8 and 1

Each stage of ``flow/flow.mk`` (``synth``, ``floorplan``, ``place``,
``cts``, ``grt``, ``route``, ``eco`` and ``final``) starts from the database of the
stage before it, keeps a checksum of its inputs and of the settings given
on the command line, and runs again only when one of them or that database
has changed. Settings from the clock tree on are in ``flow/backend.mk``,
so a change there leaves synthesis and placement alone. ``final`` writes
``6_final.odb`` and ``6_final.gds``. The flow's SDC is
``flow/sdc/func.sdc`` with ``flow/sdc/flow.sdc`` appended when that file
exists.

Checks
------

``make -f flow/flow.mk check-floorplan`` runs ``flow/check_floorplan.py``
on the placed database. It fails when it cannot read the database, when the
utilization is more than 5 points from 52%, when a bank's pins do not face
its channel, a macro is off the column, off its grid or not fixed, when a
channel has no keep-out, when a side's pads are out of the order above or
abut, when MAX_ROUTING_LAYER is not Metal5 or a signal wire or pin lies
above it, and when a flip-flop is not a scan flip-flop.

``make -f flow/flow.mk timing STAGE=4_cts`` prints the slack of every path
group of a stage's database at the slow corner (CORNER=fast for the other)
with the project SDC, its derates and uncertainty, with the worst paths.
Before the tree the clocks are ideal, and the egress ports read 4 to 5 ns
late because their forwarded clocks are ideal while their data passes a
pad. ``make -f flow/flow.mk clocks STAGE=4_cts`` prints the insertion delay
and skew of each clock, the lead of each SRAM over its read registers and
each forwarded clock against its data registers.
