=========================
Daphnite-EBR integration
=========================

Daphnite-EBR is delivered as a square die with 80 pads, 20 on each side.
The trial synthesis gives a side of about 2,534 um, and the figure is fixed
at RTL freeze. The core runs from 1.2 V (VDD) and the pad ring from 3.3 V
(IOVDD). Every signal pad is a 3.3 V CMOS input or output
without pull resistors. The behaviour of each pin is defined in the
Interface specification, and this document covers what the board and the
tester must provide.


Pad map
=======

Positions are counted from the south end of the west and east sides and
from the west end of the south and north sides. Signal pad instances are
named ``u_pad_`` followed by the port name, with an index written as
``_k`` (``u_pad_eg2_data_3``). The supply pads are ``u_pad_vdd_k``,
``u_pad_vss_k``, ``u_pad_iovdd_k`` and ``u_pad_iovss_k``, where k is the
number in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Position
     - West (from south)
     - South (from west)
     - East (from south)
     - North (from west)
   * - 1
     - in0_clk
     - in2_clk
     - IOVSS (1)
     - VSS (4)
   * - 2
     - in0_frame
     - in2_frame
     - eg0_clk
     - eg3_credit
   * - 3
     - in0_data[3]
     - in2_data[3]
     - eg0_frame
     - eg3_data[0]
   * - 4
     - in0_data[2]
     - in2_data[2]
     - eg0_data[3]
     - eg3_data[1]
   * - 5
     - in0_data[1]
     - in2_data[1]
     - eg0_data[2]
     - eg3_data[2]
   * - 6
     - in0_data[0]
     - in2_data[0]
     - eg0_data[1]
     - eg3_data[3]
   * - 7
     - VDD (0)
     - VDD (1)
     - eg0_data[0]
     - eg3_frame
   * - 8
     - in1_clk
     - in3_clk
     - eg0_credit
     - eg3_clk
   * - 9
     - in1_frame
     - in3_frame
     - IOVDD (1)
     - VDD (4)
   * - 10
     - in1_data[3]
     - in3_data[3]
     - VDD (2)
     - IOVSS (3)
   * - 11
     - in1_data[2]
     - in3_data[2]
     - VSS (2)
     - IOVDD (3)
   * - 12
     - in1_data[1]
     - in3_data[1]
     - IOVSS (2)
     - VSS (3)
   * - 13
     - in1_data[0]
     - in3_data[0]
     - eg1_clk
     - eg2_credit
   * - 14
     - VSS (0)
     - VSS (1)
     - eg1_frame
     - eg2_data[0]
   * - 15
     - clk_link
     - clk_core
     - eg1_data[3]
     - eg2_data[1]
   * - 16
     - spi_sclk
     - rst_core_n
     - eg1_data[2]
     - eg2_data[2]
   * - 17
     - spi_cs_n
     - rst_link_n
     - eg1_data[1]
     - eg2_data[3]
   * - 18
     - IOVSS (0)
     - IOVDD (0)
     - eg1_data[0]
     - eg2_frame
   * - 19
     - spi_mosi
     - rst_spi_n
     - eg1_credit
     - eg2_clk
   * - 20
     - spi_miso
     - test_mode
     - IOVDD (2)
     - VDD (3)

Each side has at least one VDD and one VSS pad. The east and north sides,
nearest the SRAM column that draws three quarters of the core current under
BIST, carry three of the five VDD and three of the five VSS pads, and their
IOVDD and IOVSS pads sit beside the egress groups, which hold the 30 mA
output drivers. spi_miso uses a 30 mA driver as well. Launched on the falling edge against a
40 ns output delay, it has under 5 ns for the pad into the board's 10 pF once
the clock latency and the 3 ns uncertainty are taken, and the 16 mA driver
took 4.1 ns at the slow corner.

Ingress links 0 and 1 enter on the west and 2 and 3 on the south. Egress
links 0 and 1 leave on the east, and 2 and 3 on the north, where link 2
sits at the east end beside the top of the bank column. The SPI pads are at
the north end of the west side, next to clk_link, and clk_core and the
reset pads are in the east half of the south side.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Frequency
     - Requirement
   * - clk_core
     - 135 MHz, 25 MHz in test
     - free-running from power-up, jitter inside 0.22 ns
   * - clk_link
     - 100 MHz within 100 ppm
     - free-running from power-up, jitter inside 0.3 ns, source of all
       four forwarded egress clocks
   * - in0_clk to in3_clk
     - 100 MHz within 100 ppm
     - forwarded by each sending card with its data, running through every
       reset
   * - spi_sclk
     - up to 10 MHz
     - SPI mode 0, low when idle, may stop between transfers

The four ingress clocks, clk_link and clk_core need no relation to each
other. If a sending card stops its forwarded clock, for instance during its
own reset, rst_link_n must be pulsed once that clock runs again.


Board connections
=================

Ingress. The sending card launches inI_frame and inI_data on the rising
edge of its forwarded clock. The sender's clock-to-output and the skew of
the cable and board between inI_clk and its data must fit in 4.5 ns, and
the data must not change before the rising edge at the pins.

Egress. egI_frame and egI_data change 0.05 to 3.2 ns after the rising edge
of egI_clk at the pins. The receiving card samples them on the next rising
edge, and its setup time and the skew of the cable and board between
egI_clk and its data must fit in the remaining 6.5 ns. The timing holds for
up to 10 pF on each output.

Credits. egI_credit comes from the receiving card of egress link I, which
changes its level once for every slice it frees. Either edge counts as one
credit, and each level must last at least 15 ns. The line is asynchronous
and needs no timing relation to any clock. CREDIT_INIT of each output is set
to the number of slices the card can hold when it leaves reset (at most
255). The cards should be reset with rst_link_n so that both ends start
from the same figure, and the credit line must not change within 6
clk_core cycles after rst_link_n rises. All four egress links must be
connected and return credits, because an output without credit still
receives slices once the others are full and holds them until credits come.

SPI. spi_miso is driven at all times, 0 outside the data bits of a read, so
the chip cannot share a MISO line with other slaves without an external
buffer. spi_mosi doubles as the scan enable and must not be left floating.

test_mode. Tie test_mode low on the board through a resistor that a tester
can override.


Reset sequence
==============

1. Apply the supplies with rst_core_n, rst_link_n and rst_spi_n low,
   test_mode low, spi_cs_n high and spi_sclk low.
2. Start clk_core and clk_link, and have the sending cards forward their
   link clocks with the strobes low.
3. Keep all three resets low for at least 100 ns after every clock runs.
4. Release rst_spi_n and rst_core_n, in either order.
5. Configure the chip over SPI and, if wanted, run BIST (next section).
6. Release rst_link_n together with the resets of the receiving cards.
   Each credit count loads its CREDIT_INIT value.
7. Start traffic 100 ns or more after the release.

rst_link_n alone restarts the links and reloads the credit counts, and
slices in the core survive it. A slice whose drain was in progress, or had
ended less than 948 ns before, is sent again whole after the release, so
a receiving card must drop a slice number that is repeated after a link
reset. rst_core_n alone clears the slices and the
counters and keeps the credit counts and the configuration. rst_spi_n alone
returns the configuration to its reset values, so it must be written again
before the next release of rst_link_n.


SPI bring-up
============

A write is three bytes on spi_mosi: the command (0x80 plus the address),
then the data, high byte first. A read is the command byte (the address
with bit 7 clear) followed by 20 more clocks, of which the last 16 bring
the data on spi_miso. The sequence below brings the chip up between steps 4
and 6 of the reset sequence.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Transfer
     - Check
   * - 1
     - read 0x00
     - returns 0xDA01
   * - 2
     - write 0x82, TIMEOUT (0x82 0x01 0x00 keeps 30.3 us)
     - within the limits of the Interface specification, section Timeout
   * - 3
     - write 0x83, CREDIT_INIT01 (output 1 in the high byte)
     - the receiving cards' buffer depths in slices
   * - 4
     - write 0x84, CREDIT_INIT23 (output 3 in the high byte)
     -
   * - 5
     - write 0x81, CONTROL (0x0001 for most available credit)
     -
   * - 6
     - read 0x01 to 0x04
     - each returns the value written
   * - 7
     - write 0x85 0x00 0x01, then read 0x06 until bit 14 is set
     - done within 100 us, 0x41FF when all nine macros pass
   * - 8
     - after rst_link_n is released, read 0x28 to 0x2B
     - bits 7:0 equal CREDIT_INIT, bits 11:8 are 0

The first transfer after rst_spi_n is whole and needs no dummy transfer.


Test mode and scan
==================

In test mode every clock domain runs from the clk_core pad at 25 MHz
(40 ns), the reset pads drive every flip-flop directly, and spi_mosi is the
scan enable, high to shift and low to capture. The reset pads must be held
high during shift and capture except where a pattern tests them. The 16
chains of about 631 flip-flops each take their inputs from the ingress data
pads and drive the egress data pads. egI_clk carries the clk_core pad clock
in test mode, and egI_frame and spi_miso are not part of the chains.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Chain
     - Scan in (pad, position)
     - Scan out (pad, position)
   * - 0
     - in0_data[0], west 6
     - eg0_data[0], east 7
   * - 1
     - in0_data[1], west 5
     - eg0_data[1], east 6
   * - 2
     - in0_data[2], west 4
     - eg0_data[2], east 5
   * - 3
     - in0_data[3], west 3
     - eg0_data[3], east 4
   * - 4
     - in1_data[0], west 13
     - eg1_data[0], east 18
   * - 5
     - in1_data[1], west 12
     - eg1_data[1], east 17
   * - 6
     - in1_data[2], west 11
     - eg1_data[2], east 16
   * - 7
     - in1_data[3], west 10
     - eg1_data[3], east 15
   * - 8
     - in2_data[0], south 6
     - eg2_data[0], north 14
   * - 9
     - in2_data[1], south 5
     - eg2_data[1], north 15
   * - 10
     - in2_data[2], south 4
     - eg2_data[2], north 16
   * - 11
     - in2_data[3], south 3
     - eg2_data[3], north 17
   * - 12
     - in3_data[0], south 13
     - eg3_data[0], north 3
   * - 13
     - in3_data[1], south 12
     - eg3_data[1], north 4
   * - 14
     - in3_data[2], south 11
     - eg3_data[2], north 5
   * - 15
     - in3_data[3], south 10
     - eg3_data[3], north 6

Hand-off views
==============

The Makefile builds the views below from a clean checkout of the project.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Content
     - Use
   * - GDS
     - final layout of the die with seal ring and fill
     - tapeout
   * - LEF
     - abstract of the die, its outline and pad pins
     - package and assembly
   * - Liberty
     - timing model of the chip at its pins, at the slow, typical and fast
       corners
     - timing of the board or of a larger assembly
   * - netlist
     - the LVS netlist with pads and supply connections, and the netlist
       used for timing and simulation
     - LVS, gate-level simulation
   * - SPEF
     - parasitics extracted from the final layout at maximum and minimum RC
     - timing of the netlist
   * - SDC
     - constraints for the func, mbist, shift and capture modes
     - timing of the netlist in each mode

An MBIST simulation on the final netlist, in which every macro passes, goes
with these views, together with this pad map.
