Daphnite-EBR own checks
=======================

Own checks
----------

The sign-off command measures timing, layout, power and drop at its own
settings. Five project scripts cover what it does not: the reach of the
spare cells, the utilization against the floorplan's start, the drop of the
full-rate workload at 1.25 times, the antennas that the kit's deck misses,
and the timing of the layout with its metal fill. They read the flow's
results and are run from the top Makefile.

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
       same database, its SDC, 6_final.spef when present, and a VCD of the
       workload run on 6_final.v
     - the static drop on VDD or on VSS is over 2% of 1.20 V, or the
       activity cannot be taken from the VCD
   * - ``antenna-strict``
     - ``scripts/antenna_strict.sh`` on 6_final.gds
     - the strict deck reports any violation with a metal ratio over 220
   * - ``fill-timing``
     - ``scripts/fill_timing.sh`` (``fill_shapes.py`` in KLayout,
       ``fill_extract.tcl`` and ``fill_timing.tcl`` in openroad) on
       6_final.odb and the fill of 6_final.gds
     - a setup or hold slack of any mode at the slow or fast corner is
       negative with or without the fill, a metal layer holds no fill, or
       the fill leaves the extracted capacitance unchanged
   * - ``own-checks``
     - all five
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
rail. Power comes from OpenSTA at the typical corner (1.20 V), with the
switching activity of the testbench's sustained workload run
(``+test=workload``) on the final netlist.

The script runs the testbench in Verilator on 6_final.v, as sign-off's gate
simulation does, with the same plusargs as its first random start
(``+period_ns=7.407``, random initial values from seed 1). Cells, pads and
SRAMs use the kit's Verilog models, the SRAMs with ``FUNCTIONAL`` defined.
Verilator ignores specify blocks, so the script works on a copy of the cell
models in which each delayed input of a timing check is the pin itself, and
every flip-flop and latch output changes 0.1 ns after its clock. Without
that delay, a register behind a clock gate, clocked a delta cycle later,
would take data that changed on the same edge. The pads of the copy are
declared as inputs or outputs, because Verilator does not allow an inout
port on a testbench input. The run must end with BENCH PASS.

A VCD of every cell pin is written from 40 to 43 us of simulated time, which
is 405 clk_core cycles. The run sends 24 slices of four 128-byte fragments,
and each ingress link is busy from about 1 us to about 66 us. The outputs
get no credit until eight slices wait on input 0, so the first egress
fragments leave at about 28 us, and from then on every egress link sends
back to back until about 85 us. The window lies inside the stretch in which
all eight links are busy, and the check fails unless each of in0_frame to
in3_frame and eg0_frame to eg3_frame is high for at least 90% of it.
``IR_WINDOW_FROM_NS`` and ``IR_WINDOW_TO_NS`` move the window.

``read_vcd`` annotates the pins from the VCD (scope
``TOP/daphnite_tb/dut``). The check fails when the file is missing or
empty, or when fewer than 95% of the pins are annotated. The pins left are
those of the antenna diodes and bond pads, which the netlist does not hold,
and they draw no power. The clocks are annotated like every other pin, so a
gated clock counts only the cycles in which its gate was open.
``IR_VCD`` names an existing VCD to use in place of a new simulation. The
whole check takes about 20 minutes: 7 to build the testbench, 4 to run it
and 6 for power and drop.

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

Memory BIST of the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mbist-final`` runs the memory BIST on the final netlist with the
cell, pad, wire and SRAM delays of the slow corner (1.08 V, 125 C), and
reports the pass bit of each of the nine SRAMs as read over SPI. It is not
part of ``own-checks``, because it needs the slow-corner extraction that
sign-off writes (``MBIST_SPEF``, by default
``build/signoff/daphnite/parasitics/slow_1p08V_125C.spef``). Its work
folder is ``build/mbist_final``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Pass bit
     - Macro
     - Instance
   * - 2o + b
     - bank b of output o
     - ``u_core.g_output[o].u_output.u_bank_b.u_macro`` (256x64)
   * - 8
     - slice table
     - ``u_core.u_assigner.u_table.u_macro`` (256x32)

Icarus Verilog is the only simulator here that reads SDF, and it cannot
compile the testbench. ``scripts/mbist_final.v`` therefore repeats the
testbench's BIST run: the same clocks and power-on reset, then a write of
TIMEOUT, a write of 1 to BIST_CONTROL, and reads of BIST_STATUS until done
is set. The first read must return 0x8000, and done must follow within
100 us. The ingress links stay idle, whereas the testbench starts BIST
while fragments arrive.

``scripts/mbist_final.py`` writes the SDF in openroad
(``scripts/mbist_final.tcl``) from 6_final.odb, the kit's slow Liberty of
cells, pads and SRAMs, and the extraction. It reads the database rather
than 6_final.v because the extraction also holds the antenna diodes, and
the timer drops the parasitics of a net with a pin that it does not know.
The netlist is simulated with the kit's Verilog models, the SRAMs without
``FUNCTIONAL``, which puts their specify block in front of a behavioural
array.

The SDF is edited before the run, and the script prints what it left out:

* Icarus splits an SDF path at every dot, escaped or not, so every
  escaped name in the netlist and in the SDF is given a plain one.
* Icarus rejects an IOPATH to one bit of a bus, and cannot match one to the
  whole bus of the SRAM model's clock-to-output path. The SRAM delays are
  therefore left out, and each SRAM keeps the model's own 1.0 ns from
  either clock to A_DOUT, against about 5.2 ns at the slow corner. The
  SRAMs are not timed from the SDF, and their part of the result is an
  estimate. BIST compares the data two clk_core cycles after the read.
* Timing check blocks are left out, because Icarus evaluates none. A setup
  or hold violation shows only if it changes a value that BIST reads back.
* Wires under 5 ps are left out, because the kit's models round delays to
  10 ps and Icarus is slow to place each wire. So are the second and later
  wires from one driver to the same bit of a bus pin (the two banks of an
  output share their data nets), which Icarus cannot insert, the zero-delay
  wires between ports and pads, and the entries of antenna diodes and bond
  pads, which 6_final.v does not hold.

Tie cells and supply pads have no timing arc and no entry. Any other cell
without an entry, and any entry that vvp reports as not read, fails the
check. Reading the SDF takes about 10 minutes and the run about 2. The
check also fails when a tool, file or result line is missing, when a pass
bit is 0, and when BIST does not end. ``MBIST_NETLIST`` and
``MBIST_SRAM_MODELS`` replace the netlist and the SRAM model files.

Strict antenna deck
~~~~~~~~~~~~~~~~~~~

The kit's antenna deck counts a diode that only a higher metal joins, so
it passes nets into the SRAMs that break the rule during manufacture. The
script runs a copy that, for each layer, credits only a diode already
joined at that layer. A metal ratio up to 220 against the rule's 200 may
stand, so the copy's Ant.b ratio is raised to 220, and any marker that
remains fails the check. A run on the whole die can take over half an hour.

Timing with metal fill
~~~~~~~~~~~~~~~~~~~~~~

The metal fill is drawn into 6_final.gds after 6_final.odb is written: the
kit's ``filler.py`` on Metal1 to Metal5, TopMetal1 and TopMetal2, then
``flow/gds_fill.py`` on Metal2 to Metal5. Sign-off extracts 6_final.odb,
which holds none of it. The timing budgets keep 0.1 ns of setup and
0.05 ns of hold for the fill and the antenna repair, and timing must hold
once both are in (Daphnite-EBR design specification, Timing budgets). The
antenna diodes are in the database, so every timing of 6_final.odb
includes them, and this check adds the fill.

``fill_shapes.py`` reads the fill datatype (22) of the seven metals from
the top cell of the GDS and from the cells placed in it that hold nothing
but fill. Fill inside standard cells, pads and SRAMs is left out, because
their abstracts stand for them in the database. ``fill_extract.tcl``
extracts 6_final.odb twice, as it is and with the fill added, with the
kit's OpenRCX rules and the via resistance of the sign-off extraction
(20 ohm a cut on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2). The
database file is not changed.

OpenRCX counts a shape as a neighbour of a wire only when the shape
belongs to a power or ground net. The 1,354,521 fill boxes of the current
design, added in four forms to its final database (built without the ECO),
gave:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Fill in the database as
     - Capacitance of 56,322 nets
     - Nets changed
   * - nothing
     - 565.33 pF
     - --
   * - dbFill
     - 565.33 pF
     - 0
   * - obstructions
     - 565.33 pF
     - 0
   * - wires of a special net of signal type
     - 565.33 pF
     - 0
   * - wires of a special net of ground type
     - 648.11 pF (+14.6%)
     - 56,128

The fill is therefore added as the wires of a ground net of its own
(``fill_shapes``), and the coupling of a wire to it counts as capacitance
to ground. In silicon the fill floats, so this overstates the load of a
wire beside it, and the timing without fill is the other bound. Both must
be met. GatPoly is a masterslice layer in the kit's LEF, which OpenRCX does
not extract, so the GatPoly and Activ fill is not counted. It lies under
Metal1, and signals are routed from Metal2 up.

Each mode of the sign-off configuration (func, mbist, shift and capture,
with their SDC files) is timed at the slow and the fast corner on each
extraction, one mode, corner and extraction to an openroad session, since
with both corners loaded the fast view takes the slow delays. The corners
use the libraries of ``flow/sta_load.tcl`` and its wire capacitance scaled
by 1.12 (slow) and 0.88 (fast). Recovery, removal and clock gating checks
are on, as in sign-off. Each of the 20 egress outputs must have a setup and
a hold path. In func and mbist these are timed against the forwarded clocks
eg0_clk to eg3_clk, and in shift and capture against clk_core. The 16
sessions run ``NUM_CORES`` at a time with one thread each.

The check prints the fill boxes of each layer, the total capacitance with
and without fill and that of the five largest nets, then one line for each
mode and corner, as on that database::

   fill-timing: mode     corner            setup             hold     egress setup      egress hold
   fill-timing: func     slow   -1.283 (-0.749)  +0.106 (+0.150)  +0.052 (+0.139)  +1.161 (+1.143)

Each figure is the worst slack in ns with the fill, followed by the slack
without it. The check fails when any of these is negative, when one of the
seven metals holds no fill, when the fill does not raise the total
capacitance, or when the count of drivers that the extraction leaves
unannotated differs between the two. Reading the fill and each
extraction are limited to one hour, and each timing session to 40 minutes.
Logs and the four corner SPEF files go to ``build/checks/fill``. A run
takes 5 to 6 minutes at four threads, of which the extraction with fill
takes 3.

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
   * - ``ir_vcd_unmatched.sh``
     - writes a VCD none of whose names is a pin of the design, for
       ``IR_VCD``
   * - ``mbist_pass_stuck.py``
     - copies a netlist with the D input of one BIST pass flip-flop tied to
       0 (``--bit``, 3 by default), for ``MBIST_NETLIST``
   * - ``fill_removed.py``
     - copies a GDS with the fill datatype of the metals cleared, or of
       the layers in ``-rd layers=126,134`` only. Given as ``CHECKS_GDS``
       to ``make fill-timing``, the copy of a filled 6_final.gds stops the
       check at its first metal without fill (``holds no Metal1 fill``,
       and ``holds no TopMetal1 fill`` with the two top metals cleared)
