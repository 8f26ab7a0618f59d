cts-03: clock gates moved up their tree, trial
==============================================

Trial of 49cdc5f with one change at the clock tree: ``cts-03-gates.tcl``
(committed beside this record, not part of the flow) sourced from
``flow/cts_post.tcl`` ahead of the SRAM branches. The placement was that of
the signing run sign-00 (the same commit, copied after ``3_place.odb``),
and ``make cts THREADS=8`` rebuilt only the tree. Clock figures are from
``flow/clock_report.tcl`` on ``4_cts.odb`` with placement estimates at the
slow corner, against the same report on sign-00's ``4_cts.odb``, which
repeats cts-02 exactly.

The script takes each clock gate whose registers' mean arrival lies more
than 0.15 ns after the median of the ungated clk_core registers, and moves
its clock pin up its own tree to the net whose arrival is earlier by that
lateness and which drives fewer than eight loads. It found 278 gates over
7,133 registers, 3,007 ungated clk_core registers with a median of
3.033 ns, moved 72 gates and found no tap with fanout to spare for 21.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - sign-00 at the tree (ns)
     - cts-03 (ns)
   * - clk_core registers, min to max (skew)
     - 3.052 to 4.345 (1.293)
     - 3.293 to 4.437 (1.144)
   * - clk_core SRAM clock pins
     - 2.641 to 2.974
     - 2.882 to 3.215
   * - SRAM leads
     - 0.633 to 0.801
     - 0.632 to 0.801
   * - clk_link registers, min to max (skew)
     - 3.251 to 4.394 (1.143)
     - 3.128 to 4.394 (1.266)
   * - Test-mode hold buffers (``cts_test.tcl``), hold after
     - 621, +0.071
     - 682, +0.012
   * - Flow setup after the tree's repair
     - -0.08
     - -0.08

Reading of the register arrivals (a list of every clk_core register clock
pin, sorted):

- Every register arrived about 0.24 ns later. The gates moved to trunk
  nets (``clknet_2_*`` to ``clknet_4_*``) loaded those nets with wires of
  several hundred microns, so the whole tree below them slowed. The 0.15 ns
  lateness left for the moved gates' own wires was not enough.
- The latest registers are no longer the output FIFO entries but ungated
  ones: the read registers of output 0 bank 1 and output 1 bank 0 on the
  leaves ``clknet_leaf_334`` to ``clknet_leaf_353`` (4.28 to 4.36 ns) and
  the link-reset synchronizer (4.39 ns). The ungated leaves themselves
  spread from 3.1 to 4.3 ns, so the gated branches are only part of the
  skew.
- The script also moved the four output FIFOs' write-data gates, which are
  on the egress clock and were judged against the clk_core median; that
  moved clk_link's earliest registers and widened its skew.

The change was not taken into the flow. A gate tap needs its own buffer at
the gates, so that the trunk takes one load, and the ungated leaves around
the output SRAM banks need the tree builder to balance them first; both are
open work under the Floorplan document, section Clock trees.
