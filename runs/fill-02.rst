fill-02: where the fill's delay comes from, and fill kept away from critical nets
===================================================================================

fill-01 found that the fill of the final GDS raises the extracted
capacitance by 14.6% and costs the worst functional setup 0.534 ns, more
than five times the 0.1 ns margin that the ECO keeps. This trial finds
which fill shapes cost the time, on the same database (the first route of
the RTL and flow of 5bfb51a, before any ECO, with its final steps and fill,
runs/fill-01.rst), and whether a larger space between fill and the wires
that matter stays within the kit's density rules.

Method
------

``fill-02-trim.py`` reads the fill of the top cell of 6_final.gds, as
scripts/fill_shapes.py does, and removes every fill shape within a
keep-away distance of either every drawn shape on the same metal or the
wires of a list of nets (``fill-02-nets.tcl`` lists the nets on the setup
or hold paths under a slack limit, ``fill-02-shapes.py`` writes their
routed wires), on their own metal or also on the metals above and below.
It gives each metal's density with the fill left, and the density of its
emptiest 800 um window (step 400 um), against the kit's rules Mn.j
(35% over the chip) and MnFil.h (25% in every 800 um window).
``fill-02.sh`` extracts the database with the remaining fill on a grounded
net, as fill-timing does, and times func at the slow and fast corners.
The trimmed shapes are not drawn into a GDS and no DRC was run on them,
so the figures show where the delay comes from, not a fill to tape out.
Every run used one thread beside the signing run sign-09.

Results
-------

Worst func slack in ns at the slow (setup) and fast (hold) corners.
Without fill the route has setup -0.749, hold -0.090 and egress setup
+0.139. The setup nets are those of the 357 endpoints under +0.5 ns of
setup with the full fill (800 nets), the hold nets those of the 265
endpoints under +0.1 ns of hold (771 nets), and the clock nets the 3,336
nets of the clock network.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 10 29

   * - Fill removed
     - Capacitance
     - Setup
     - Hold
     - Egress setup
     - Emptiest window, Metal2 to Metal4
   * - none (the fill of 6_final.gds)
     - +14.6%
     - -1.283
     - -0.143
     - +0.052
     - 31.6%, 35.8%, 37.6%
   * - within 1 um of any drawn shape, same metal
     - +9.8%
     - -1.069
     - -0.126
     - +0.059
     - 23.2%, 25.6%, 31.3%
   * - within 2 um of any drawn shape, same metal
     - +5.0%
     - -0.897
     - -0.108
     - +0.069
     - 13.9%, 17.3%, 21.5%
   * - within 2 um of the setup nets, same metal
     - +14.3%
     - -1.084
     - -0.142
     - +0.063
     - 30.9%, 34.8%, 36.5%
   * - within 2 um of the setup nets, same metal and the metals above and below
     - +13.3%
     - -0.838
     - -0.142
     - +0.126
     - 30.0%, 32.6%, 33.9%
   * - as above for the setup nets, the hold nets and the clock nets
     - +7.8%
     - -0.812
     - -0.098
     - +0.127
     - 22.6%, 23.8%, 24.4%

Every density over the chip stays above 35% (the lowest, Metal2, 35.7%
with 2 um from every shape).

Cause
-----

The fill costs setup through its coupling to the few nets on critical
paths, not through the total capacitance. Fill within 2 um of the 800
setup nets, on their own metal and the metals next to it, holds only 1.3
of the 14.6 points of added capacitance and 0.445 of the 0.534 ns of
setup. Removing it leaves a loss of 0.089 ns, inside the 0.1 ns margin,
and takes the egress setup to +0.126 ns (+0.139 without fill), and every
800 um window keeps at least 30.0%. Fill beside the same nets on their own
metal alone recovers 0.20 ns, so about half of the loss comes through the
metals above and below. The hold loss of 0.053 ns comes through the clock
nets: with the clock network kept away too, the fast-corner hold is -0.098
ns against -0.090 without fill. Keeping fill 2 um from the whole clock
network, however, puts Metal2 to Metal4 under the 25% window rule.

Next
----

A timing-driven fill would mark, before the kit's filler and gds_fill.py
run, a no-fill area (Metaln:nofill, which both honour) 2 um around the
wires of the nets on setup paths within 0.5 ns of the margin, on their
metal and the metals next to them, and around the clock nets only where
the 800 um window keeps its density. It was not built or run here. It
needs the kit's density and DRC decks on its GDS, and the fill-timing
check then times it as before.
