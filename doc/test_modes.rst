==================================
Daphnite-EBR test modes and scan
==================================

Daphnite-EBR has one functional mode, a memory self-test started over SPI,
and two scan modes for stuck-at test. Every flip-flop is a scan flip-flop
(sg13g2_sdfrbpq_1) on one of 16 chains, which run from ingress data pads to
egress data pads. The chains are stitched in the flow after global
placement, so their order follows the placement and the RTL carries only
the scan enable, the scan-out multiplexers and tied scan-out nets.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 30 34

   * - Mode
     - test_mode
     - spi_mosi
     - Clocks
     - Use
   * - func
     - 0
     - SPI data
     - as in the Interface specification
     - normal operation
   * - mbist
     - 0
     - SPI data
     - as func, BIST on clk_core
     - memory test started by a write of BIST_CONTROL
   * - shift
     - 1
     - 1
     - every domain from the clk_core pad, 40 ns
     - scan load and unload
   * - capture
     - 1
     - 0
     - every domain from the clk_core pad, 40 ns
     - one capture cycle between loads

test_mode must be held at 0 in functional use. In the func and mbist modes
the scan enable is 0 and the egress data pads carry the egress links.


Clocks and resets in test mode
==============================

With test_mode high, the clock multiplexer of each domain (a
sg13g2_mux2_2 in ``clock_reset``) selects the clk_core pad, so the four
ingress domains, the egress domain and the SPI domain all run from
clk_core. The core domain is clocked from the pad directly. No other clock
is used, and clk_link, spi_sclk and the ingress clocks are ignored.

Every reset synchronizer is bypassed, so each reset pad drives its flip-flops
directly and asynchronously. The core resets, which outside test mode
assert on clk_core, and the synchronized link and SPI resets seen by the
core follow rst_core_n, rst_link_n and rst_spi_n, the FIFO core-side reset follows
rst_core_n and rst_link_n, and the SPI transfer state follows rst_spi_n in
place of spi_cs_n. The tester must hold the three reset pads high for the
whole of shift. In capture it may hold them high or pulse them low to test
the reset paths, and a reset pad then changes within the window of every
other input (see `Tester timing`_).

Every clock gate (sg13g2_slgcp_1) is opened by the scan enable on its SCE
pin, so every gate is open during shift. The gates of the core and SPI
units are also open while their own reset is low. In capture the gates
follow their functional enables.


Tester timing
=============

The tester runs clk_core at 40 ns in shift and capture. Every input other
than test_mode and spi_mosi changes between 0 and 10 ns after a rising edge
of clk_core at its pin. Every output must be valid 10 ns before the next
rising edge and must not change before that edge. These windows are the
port budgets of the sign-off limits for the test modes, and the shift and
capture constraints give them to every port except as below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Port or pin
     - Mode
     - Constraint
   * - rst_core_n, rst_link_n, rst_spi_n
     - shift
     - held at 1 by case analysis, because the tester holds them high
   * - rst_core_n, rst_link_n, rst_spi_n
     - capture
     - timed against clk_core like every other input
   * - egI_clk
     - shift, capture
     - a clock generated from the clk_core pad, not strobed as data
   * - D of every scan flip-flop
     - shift
     - false path, because SCE is 1
   * - SCD of every scan flip-flop
     - capture
     - false path, because SCE is 0
   * - SCD of every scan flip-flop
     - func, mbist
     - SCD setup and hold checks disabled, because SCE is 0
       (``flow/sdc/func_scan.sdc``, which sign-off reads after the mode's
       own constraints)

In test mode egI_clk carries the clk_core pad clock through the egress clock
tree and the output pad. The tester does not compare it, and it strobes the
scan outputs on egI_data against its own clk_core, never against egI_clk.

The two false paths follow from the scan flip-flop itself, which loads
``SCE ? SCD : D`` on the rising edge of CLK. The kit's Liberty gives the
setup and hold checks of D and SCD without a condition on SCE, so the timer
would otherwise check the input that is not selected. The case analysis on
test_mode and spi_mosi holds scan_enable, and with it every SCE pin, at 1 in
shift and at 0 in capture, and ``make scan-shift`` fails if any SCE pin is
not on scan_enable. The spare flip-flops are the only scan flip-flops off
scan_enable, and every input of a spare is tied. Paths that end on D are
therefore timed in capture only, and paths that end on SCD in shift only.
In the functional and memory-test modes test_mode is 0 by case analysis,
so scan_enable is 0 as in capture, and SCD is not timed there either. In
those modes the SCD checks are switched off (set_disable_timing from CLK to
SCD) rather than cut by a false path: chains stitched by location pass from
one clock's flip-flops to another's, and a false path on SCD would override
the bounds that the functional constraints put on every clock crossing,
which the sign-off's constrained check rejects.

The test clocks reach the flip-flops about 3 ns after the clk_core edge at
the pin, while an input may change at that edge. An input that goes
straight to a flip-flop would then miss hold, so the routed ECO puts delay
cells (sg13g2_dlygate4sd3_1) on such inputs: six on rst_core_n and on each
egI_credit, four on rst_spi_n and three on rst_link_n, ahead of all their
loads, and seven on the branch of each scan input to the first SCD pin of
its chain. In the functional modes the reset and credit inputs enter
through synchronizers that only a maximum delay times, and the SCD
branches are not timed, so the cells cost no functional path. The ECO's
capture-mode hold repair handles the rest.


Scan enable
===========

The scan enable is ``scan_enable = test_mode & spi_mosi``, formed in the top
level from the pad-side nets. It drives the SCE pin of every scan flip-flop
and every clock gate. spi_mosi is therefore the scan enable pin in test
mode and an ordinary SPI input otherwise.


Scan chains
===========

Chain K takes its scan input from the pad-side net of
in(K/4)_data[K mod 4] and drives eg(K/4)_data[K mod 4] while test_mode is
high. The input net also feeds the ingress unit. The output
multiplexer that the RTL places in front of each egress data pad is
reduced by synthesis to a single gate with the tied scan-out folded in.
The stitch replaces that gate with a sg13g2_mux2_1 (test_mode ? last
flip-flop : functional data), so the functional pad path keeps one cell.

The table gives the chains of the placed netlist of sign-00. Length is the
number of shift cycles from the input pad to the output pad, which is the
count of rising-edge flip-flops on the chain.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 14 14 18

   * - Chain
     - Input pad
     - Output pad
     - Flip-flops
     - Length
     - Lockup latches
   * - 0
     - in0_data[0]
     - eg0_data[0]
     - 633
     - 633
     - 1
   * - 1
     - in0_data[1]
     - eg0_data[1]
     - 632
     - 632
     - 2
   * - 2
     - in0_data[2]
     - eg0_data[2]
     - 632
     - 632
     - 4
   * - 3
     - in0_data[3]
     - eg0_data[3]
     - 632
     - 632
     - 3
   * - 4
     - in1_data[0]
     - eg1_data[0]
     - 633
     - 633
     - 1
   * - 5
     - in1_data[1]
     - eg1_data[1]
     - 632
     - 631
     - 2
   * - 6
     - in1_data[2]
     - eg1_data[2]
     - 632
     - 632
     - 1
   * - 7
     - in1_data[3]
     - eg1_data[3]
     - 632
     - 632
     - 1
   * - 8
     - in2_data[0]
     - eg2_data[0]
     - 633
     - 633
     - 2
   * - 9
     - in2_data[1]
     - eg2_data[1]
     - 631
     - 631
     - 2
   * - 10
     - in2_data[2]
     - eg2_data[2]
     - 633
     - 633
     - 1
   * - 11
     - in2_data[3]
     - eg2_data[3]
     - 632
     - 632
     - 2
   * - 12
     - in3_data[0]
     - eg3_data[0]
     - 633
     - 633
     - 0
   * - 13
     - in3_data[1]
     - eg3_data[1]
     - 633
     - 633
     - 0
   * - 14
     - in3_data[2]
     - eg3_data[2]
     - 632
     - 632
     - 1
   * - 15
     - in3_data[3]
     - eg3_data[3]
     - 632
     - 632
     - 0

The 10,117 flip-flops on the chains of the signing run sign-00 (49cdc5f)
give chains of 631 to 633 shift cycles, so a full load takes 633
cycles, 25.3 us at 40 ns. The figures follow the netlist and are printed by
the stitch in the global placement log (lines starting ``scan:``), so they
must be taken again whenever the RTL changes.


Chain order
===========

``flow/scan_stitch.tcl`` runs after global placement and before
legalization. It takes every scan flip-flop with its place, its clock domain
(the clock multiplexer or pad reached from its clock pin through buffers,
inverters and clock gates) and its clock edge, and then:

1. splits the flip-flops into 16 regions of equal count, at most one
   apart, by recursive bisection across the longer side of each region,
2. gives each chain the region that keeps its input and output pads
   closest, by exchanging pairs until no exchange shortens the sum,
3. puts falling-edge flip-flops first, directly behind the input pad,
4. orders the rest of the region as one serpentine per clock domain, in
   bands along the longer side, nearest domain to the input pad first,
5. inserts a lockup latch where the rules below ask for one,
6. connects SCD, SCE and the scan-out multiplexer, and stops the flow if a
   flip-flop is left out or a chain ends on a first synchronizer stage.

New cells are placed on the flip-flop they serve and legalized by the
flow's detailed placement. Long scan nets and the scan enable are buffered
by the flow's design repair. The current chains hold about 250 mm of
flip-flop to flip-flop distance, an average of 25 um a link.


Lockup rule
===========

In shift every domain runs from clk_core, but each has its own clock tree,
so a chain link between domains has the skew of two trees. A lockup latch
(sg13g2_dllrq_1, RESET_B on its own sg13g2_tiehi) is inserted between two
neighbours on a chain when:

- they are in different clock domains and switch on the same edge, or
- a rising-edge flip-flop would feed a falling-edge one.

Its GATE_N pin is on the clock pin net of the launching flip-flop, so the
latch is transparent while that clock is low and holds the launched value
through the high phase. The capturing flip-flop then has half a period of
hold margin against the skew. A falling-edge flip-flop feeding a rising-edge
one already has half a period either way and needs no latch. A lockup latch
adds no shift cycle.

The only falling-edge flip-flop is the spi_miso register of the SPI slave.
It stands first on its chain, so a rising-edge flip-flop never feeds it,
and it adds no shift cycle either, since the following flip-flop takes its
value on the next rising edge. Without that order a rising-edge flip-flop
followed by a falling-edge one would pass its value on within the same
cycle, and its captured value would be lost.

The lockup latches are named scan_lockup_K_N (chain K, Nth on that chain)
with tie cells scan_lockup_K_N_tie. The scan-out multiplexers are named
scan_out_mux_K.


Synchronizers
=============

A first synchronizer stage must feed its second stage and nothing else, and
sign-off's crossing check fails a chain that ends on one, because its
output then reaches the scan-out multiplexer. The stitch counts as a first
stage every flip-flop whose output net is a ``stage1`` of the synchronizer
modules, and every flip-flop whose D input comes straight from a flip-flop
of another domain (149 in all). Such a flip-flop is never the last of a
domain group, where it would feed a lockup latch or the scan-out
multiplexer. Where it feeds exactly one flip-flop, that second stage follows
it directly on the chain and the pair is kept in one region.


Checks
======

Two scripts in ``scripts/`` check test mode by simulation in Icarus
Verilog 13 or later with the kit's cell, pad and SRAM models. Icarus 12
leaves the delayed inputs of the kit's flip-flop models undriven, so the
scripts refuse it. Each prints one line starting with its name and PASS or
FAIL, and exits with a non-zero status on any failure, including a missing
tool or file, an unparsed netlist statement and a time-out.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Command
     - Input
     - Result
   * - ``make scan-shift``
     - placed database (3_place.odb or later)
     - every chain traced and shifted
   * - ``make four-state``
     - synthesized netlist (1_2_yosys.v)
     - no unknown control output after reset

``scripts/scan_shift.py`` writes the netlist from the database and traces
every chain backwards from its output pad, through buffers, lockup latches
and scan flip-flops, to its input pad. It fails if a chain is broken, leaves
through any other cell, meets a cell twice, or if a scan flip-flop is on no
chain. It also fails if any clock pin of a chain cell does not reach the
clk_core pad in test mode, or if any SCE pin is not on scan_enable. From the
trace it takes each cell's clock edge and computes the chain length. It
then simulates shift with test_mode and spi_mosi at 1, the resets high and
clk_core at 40 ns. A different random pattern, 200 bits longer than the
longest chain, is driven into each chain input after each rising edge, and
each output is sampled 5 ns before the next one. Every chain must return its
pattern exactly, delayed by the computed length, with no unknown bit after
that delay. The simulation of the current netlist takes about 40 s.

``scripts/four_state.py`` simulates the synthesized netlist from time 0
with all clocks at their functional periods, test_mode at 0, all three
resets low until 100 ns, and spi_sclk toggling during reset with spi_cs_n
high. From 50 ns to 3 us it samples egI_clk, egI_frame, egI_data and
spi_miso every 0.5 ns and fails on any X or Z. It also fails if a forwarded
clock gives fewer than 100 rising edges after reset. The RTL itself cannot
be used, because Icarus 13 cannot parse its assertion properties, even with
-gno-assertions, and cannot elaborate its variable indexes into packed
arrays.

Both simulations run without delays except 0.1 ns on the output of every
flip-flop and latch model, in a run-time copy of the kit's cell models.
Without it, registers behind a clock gate, whose clock arrives a delta cycle
later, would sample data that changed on the same edge.

``tests/cases/`` holds the damaged inputs that show the checks failing.
``break_scan_link.py`` copies a stitched netlist with one flip-flop's SCD
tied to 0 (a cut link) or its RESET_B tied to 0 (a flip-flop held in
reset). ``four_state_egress_state_no_reset.patch`` removes the reset of the
egress sequencer's state register from a scratch copy of the RTL, which is
then synthesized by the flow.


Not covered
===========

- No ATPG is run, and stuck-at coverage is not measured.
- Capture is not simulated, so the capture-mode paths through the clock
  multiplexers, reset bypasses and clock gates are checked only by
  sign-off's timing and crossing checks in the capture mode.
- Shift timing (setup and hold across lockup latches and between clock
  trees) is left to static timing in the shift mode. The simulations use
  no cell delays.
- The shift simulation holds the resets high and does not test the reset
  paths in test mode.
- The four-state simulation covers reset with idle links and no SPI
  transfer, and it does not cover BIST. ``make four-state`` runs it on the
  synthesized netlist. The script also takes a placed database.
