Daphnite-EBR own checks
=======================

Own checks
----------

The sign-off command measures timing, layout, power and drop at its own
settings. Four project scripts cover what it does not: the reach of the
spare cells, the utilization against the floorplan's start, the drop of the
full-rate workload at 1.25 times, and the antennas that the kit's deck
misses. They read the flow's results and are run from the top Makefile.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Script and input
     - Fails when
   * - ``spare-distance``
     - ``scripts/spare_distance.py`` on 6_final.odb, else 3_place.odb
     - a core point is over 200 um from a group, a bank channel holds
       fewer than three groups, or groups in a channel are over 260 um
       apart
   * - ``utilization``
     - ``scripts/utilization.py`` on the same database and 2_floorplan.odb
     - the floorplan is not at 52% within 1 point, the database is over
       70%, or die and core differ between the two
   * - ``ir-workload``
     - ``scripts/ir_workload.sh`` (``ir_workload.tcl`` in openroad) on the
       same database, its SDC and 6_final.spef when present
     - the static drop on VDD or on VSS is over 2% of 1.20 V
   * - ``antenna-strict``
     - ``scripts/antenna_strict.sh`` on 6_final.gds
     - the strict deck reports any violation with a metal ratio over 220
   * - ``own-checks``
     - all four
     - any of them fails

Each script prints one line that starts with PASS and gives its figure, or
one line that starts with FAIL and exits non-zero. A missing tool, file or
report section, a line that cannot be parsed, and a time-out also fail.
Logs and reports go to ``build/checks``.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` adds the spare groups after global placement, once the
scan chains are stitched. A group is a tie-low and a tie-high cell with
sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_inv_2, sg13g2_buf_2, sg13g2_mux2_1
and sg13g2_sdfrbpq_1 beside them in one row, 35.5 um wide. Every input is
tied, no output is connected, and the instances are named
``spare_<group>_<cell>``. All cells and both tie nets are dont_touch
except the flip-flop, because a dont_touch flip-flop stops the clock tree
builder. Its clock is tied low, so it is never a clock sink. The
flip-flop is the scan flip-flop so that the floorplan check, which allows
no other kind, passes.

The groups are placed as follows:

* Each bank channel is found as the gap between a mirrored bank and the
  unrotated bank above it. It gets two lines of groups, 20 um inside each
  macro edge, with one group for each 160 um of channel length (five per
  line on the 784 um banks).
* The rest of the core gets a square grid whose pitch spends the budget of
  2% of the core cells, less the channel groups. Points on a macro, halo
  or channel are dropped.
* Each target is moved to the nearest row position clear of macros and
  hard blockages. The core is then sampled every 20 um, and a group is
  added at the worst point until every point is within 170 um.

The 30 um between the 170 um target and the 200 um limit covers the 20 um
sampling step and the legalizer's moves. The lines sit near the macro edges
because a single line on the channel's axis leaves the far edges of both
banks and the 21 um gap between pairs about 195 um away, and legalization
then pushes them past 200 um.

Utilization bound
~~~~~~~~~~~~~~~~~

Utilization counts standard cells without fill and decap, plus the
macros, over the core area. The die is sized for 52% at the floorplan.
The clock tree, timing repair and hold buffers add 15 to 20% of cell area
on this kit at this size. With the spares (about 1% of core area) and the
antenna diodes, the routed design is expected at 52 x 1.2 + 1 = 63%. The
bound is 70%. Routing has Metal2 to Metal5, and the bank channels and
their mouths already take the densest wiring, so the margin is kept for
ECOs and hold repair rather than spent on cells.

IR drop of the full-rate workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off judges the drop at the BIST workload. This check repeats it for
the full-rate workload at 1.25 times its power, with a limit of 2% on each
rail. Power comes from OpenSTA at the typical corner (1.20 V). The clocks
take their SDC periods, and every other net is given a toggle density of
0.1 per clk_core cycle (``IR_ACTIVITY`` sets another value). This is an
assumed activity, not one measured from a simulation of the workload, and
the script prints it as an estimate. Note that it treats every gated clock
as running in every cycle, while at full rate the gates of the output units
open for about one cycle in twenty, so the figure is pessimistic where
those trees are dense.

The I/O cells stay off the core grid. Their core supply comes from the pad
ring's own rail, which meets the supply pads by abutment, and nearly all of
their power is drawn from IOVDD by the output drivers into the board load.
Their total is printed on its own. Every other instance must have finite
internal, switching and leakage power, or the check fails and names it.

The figures go to analyze_power_grid with set_pdnsim_inst_power. This
version of the solver adds a user figure to the power it takes from the
timer for the same instance, so each run first solves VDD with every user
figure at zero, decides from the result whether the solver adds or
replaces, and then gives each instance its target less the timer's figure
where it adds. The only sources are the five VDD and the five VSS pads.
Each source is a 30 um square at the centre of the net's widest wire over
the pad, which is the pad's link to the core ring. Extracted parasitics are
used when 6_final.spef exists, and placement estimates otherwise. The
script reads the worst drop from the solver's report and from the node
voltage file and fails when they differ by more than 1%.

Strict antenna deck
~~~~~~~~~~~~~~~~~~~

The kit's antenna deck counts a diode that only a higher metal joins, so
it passes nets into the SRAMs that break the rule during manufacture. The
script runs a copy that, for each layer, credits only a diode already
joined at that layer. A metal ratio up to 220 against the rule's 200 may
stand, so the copy's Ant.b ratio is raised to 220, and any marker that
remains fails the check. A run on the whole die can take over half an hour.

Failing inputs
~~~~~~~~~~~~~~

``tests/cases`` holds the recipes for bad inputs. These are not kept as
databases.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Use
   * - ``spares_thin.tcl``
     - removes eight of the ten groups from the first channel of a placed
       database (``THIN_IN``, ``THIN_OUT``)
   * - ``antenna_gate.py``
     - writes one gate tied through a contact to a Metal1 plate with no
       diode. ``-rd metal_um=200`` gives a ratio of about 10\ :sup:`5`,
       and ``-rd metal_um=1.5`` a ratio of about 6
