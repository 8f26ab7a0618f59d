=========================
Daphnite-EBR integration
=========================

Daphnite-EBR is delivered as a square die of 2,580 um with 80 pads, 20 on
each side. The side was fixed with the RTL (Design specification, section
RTL freeze). The core runs from 1.2 V on VDD and the pad ring from 3.3 V on
IOVDD. Every signal pad is a 3.3 V CMOS input or output without pull
resistors. The behaviour of each pin is defined in the Interface
specification, and this document covers what the board and the tester must
provide and what the layout hand-off contains.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Net
     - Pads
     - Nominal
     - Use
   * - VDD
     - 5
     - 1.2 V
     - core logic, SRAMs and the core side of the pad cells
   * - VSS
     - 5
     - 0 V
     - core ground
   * - IOVDD
     - 4
     - 3.3 V
     - pad drivers and receivers
   * - IOVSS
     - 4
     - 0 V
     - pad ground

Sign-off times the chip at three corners, each with the core and the ring
supply at the values below. The board must keep both supplies inside the
slow and fast values.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - slow (slow_1p08V_125C)
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical (typ_1p20V_25C)
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast (fast_1p32V_m40C)
     - 1.32 V
     - 3.6 V
     - -40 C

The four supply nets run around the pad ring by abutment through the
corner cells and the pad fillers, so every supply pad of a net feeds the
same ring. Each side has at least one VDD and one VSS pad. The east and
north sides, nearest the SRAM column that draws three quarters of the core
current under BIST, carry three of the five VDD and three of the five VSS
pads. Their IOVDD and IOVSS pads sit beside the egress groups, which hold
the 30 mA output drivers. The sign-off power on the BIST run and the static
drop it causes are given under `Open items`_.


Pad map
=======

The table lists every pad with the centre of its bond pad. Coordinates are
in um from the lower left corner of the 2,580 um die outline, which
encloses the seal ring. Positions are counted from the south end of the west
and east sides and from the west end of the south and north sides. Bond
pads are 70 by 70 um on a 97 um pitch, outside the pad cells towards the
die edge.

Signal pad instances are named ``u_pad_`` followed by the port name, with
an index written as ``_k`` (``u_pad_eg2_data_3``). The supply pads are
``u_pad_vdd_k``, ``u_pad_vss_k``, ``u_pad_iovdd_k`` and ``u_pad_iovss_k``.
Every output, spi_miso included, uses the 30 mA driver. spi_miso is
launched on the falling edge of spi_sclk against a 40 ns output delay, so
after the clock latency and the 3 ns uncertainty it has under 5 ns to drive
the board's 10 pF, and the 16 mA driver took 4.1 ns at the slow corner.

The table is written from the final database by ``scripts/pad_map.py``
(``make pad-map``), and ``make views`` fails if it differs from that
database.

.. pad_map begin: written by scripts/pad_map.py (make pad-map), not by hand

.. csv-table::
   :header: Side, Position, Pin, Use, Cell, Instance, x (um), y (um)
   :widths: 8, 8, 14, 12, 20, 20, 9, 9

   west, 1, in0_clk, input, sg13g2_IOPadIn, u_pad_in0_clk, 105.0, 368.0
   west, 2, in0_frame, input, sg13g2_IOPadIn, u_pad_in0_frame, 105.0, 465.0
   west, 3, in0_data[3], input, sg13g2_IOPadIn, u_pad_in0_data_3, 105.0, 562.0
   west, 4, in0_data[2], input, sg13g2_IOPadIn, u_pad_in0_data_2, 105.0, 659.0
   west, 5, in0_data[1], input, sg13g2_IOPadIn, u_pad_in0_data_1, 105.0, 756.0
   west, 6, in0_data[0], input, sg13g2_IOPadIn, u_pad_in0_data_0, 105.0, 853.0
   west, 7, VDD, core supply, sg13g2_IOPadVdd, u_pad_vdd_0, 105.0, 950.0
   west, 8, in1_clk, input, sg13g2_IOPadIn, u_pad_in1_clk, 105.0, 1047.0
   west, 9, in1_frame, input, sg13g2_IOPadIn, u_pad_in1_frame, 105.0, 1144.0
   west, 10, in1_data[3], input, sg13g2_IOPadIn, u_pad_in1_data_3, 105.0, 1241.0
   west, 11, in1_data[2], input, sg13g2_IOPadIn, u_pad_in1_data_2, 105.0, 1338.0
   west, 12, in1_data[1], input, sg13g2_IOPadIn, u_pad_in1_data_1, 105.0, 1435.0
   west, 13, in1_data[0], input, sg13g2_IOPadIn, u_pad_in1_data_0, 105.0, 1532.0
   west, 14, VSS, core ground, sg13g2_IOPadVss, u_pad_vss_0, 105.0, 1629.0
   west, 15, clk_link, input, sg13g2_IOPadIn, u_pad_clk_link, 105.0, 1726.0
   west, 16, spi_sclk, input, sg13g2_IOPadIn, u_pad_spi_sclk, 105.0, 1823.0
   west, 17, spi_cs_n, input, sg13g2_IOPadIn, u_pad_spi_cs_n, 105.0, 1920.0
   west, 18, IOVSS, I/O ground, sg13g2_IOPadIOVss, u_pad_iovss_0, 105.0, 2017.0
   west, 19, spi_mosi, input, sg13g2_IOPadIn, u_pad_spi_mosi, 105.0, 2114.0
   west, 20, spi_miso, output, sg13g2_IOPadOut30mA, u_pad_spi_miso, 105.0, 2211.0
   south, 1, in2_clk, input, sg13g2_IOPadIn, u_pad_in2_clk, 368.0, 105.0
   south, 2, in2_frame, input, sg13g2_IOPadIn, u_pad_in2_frame, 465.0, 105.0
   south, 3, in2_data[3], input, sg13g2_IOPadIn, u_pad_in2_data_3, 562.0, 105.0
   south, 4, in2_data[2], input, sg13g2_IOPadIn, u_pad_in2_data_2, 659.0, 105.0
   south, 5, in2_data[1], input, sg13g2_IOPadIn, u_pad_in2_data_1, 756.0, 105.0
   south, 6, in2_data[0], input, sg13g2_IOPadIn, u_pad_in2_data_0, 853.0, 105.0
   south, 7, VDD, core supply, sg13g2_IOPadVdd, u_pad_vdd_1, 950.0, 105.0
   south, 8, in3_clk, input, sg13g2_IOPadIn, u_pad_in3_clk, 1047.0, 105.0
   south, 9, in3_frame, input, sg13g2_IOPadIn, u_pad_in3_frame, 1144.0, 105.0
   south, 10, in3_data[3], input, sg13g2_IOPadIn, u_pad_in3_data_3, 1241.0, 105.0
   south, 11, in3_data[2], input, sg13g2_IOPadIn, u_pad_in3_data_2, 1338.0, 105.0
   south, 12, in3_data[1], input, sg13g2_IOPadIn, u_pad_in3_data_1, 1435.0, 105.0
   south, 13, in3_data[0], input, sg13g2_IOPadIn, u_pad_in3_data_0, 1532.0, 105.0
   south, 14, VSS, core ground, sg13g2_IOPadVss, u_pad_vss_1, 1629.0, 105.0
   south, 15, clk_core, input, sg13g2_IOPadIn, u_pad_clk_core, 1726.0, 105.0
   south, 16, rst_core_n, input, sg13g2_IOPadIn, u_pad_rst_core_n, 1823.0, 105.0
   south, 17, rst_link_n, input, sg13g2_IOPadIn, u_pad_rst_link_n, 1920.0, 105.0
   south, 18, IOVDD, I/O supply, sg13g2_IOPadIOVdd, u_pad_iovdd_0, 2017.0, 105.0
   south, 19, rst_spi_n, input, sg13g2_IOPadIn, u_pad_rst_spi_n, 2114.0, 105.0
   south, 20, test_mode, input, sg13g2_IOPadIn, u_pad_test_mode, 2211.0, 105.0
   east, 1, IOVSS, I/O ground, sg13g2_IOPadIOVss, u_pad_iovss_1, 2475.0, 368.0
   east, 2, eg0_clk, output, sg13g2_IOPadOut30mA, u_pad_eg0_clk, 2475.0, 465.0
   east, 3, eg0_frame, output, sg13g2_IOPadOut30mA, u_pad_eg0_frame, 2475.0, 562.0
   east, 4, eg0_data[3], output, sg13g2_IOPadOut30mA, u_pad_eg0_data_3, 2475.0, 659.0
   east, 5, eg0_data[2], output, sg13g2_IOPadOut30mA, u_pad_eg0_data_2, 2475.0, 756.0
   east, 6, eg0_data[1], output, sg13g2_IOPadOut30mA, u_pad_eg0_data_1, 2475.0, 853.0
   east, 7, eg0_data[0], output, sg13g2_IOPadOut30mA, u_pad_eg0_data_0, 2475.0, 950.0
   east, 8, eg0_credit, input, sg13g2_IOPadIn, u_pad_eg0_credit, 2475.0, 1047.0
   east, 9, IOVDD, I/O supply, sg13g2_IOPadIOVdd, u_pad_iovdd_1, 2475.0, 1144.0
   east, 10, VDD, core supply, sg13g2_IOPadVdd, u_pad_vdd_2, 2475.0, 1241.0
   east, 11, VSS, core ground, sg13g2_IOPadVss, u_pad_vss_2, 2475.0, 1338.0
   east, 12, IOVSS, I/O ground, sg13g2_IOPadIOVss, u_pad_iovss_2, 2475.0, 1435.0
   east, 13, eg1_clk, output, sg13g2_IOPadOut30mA, u_pad_eg1_clk, 2475.0, 1532.0
   east, 14, eg1_frame, output, sg13g2_IOPadOut30mA, u_pad_eg1_frame, 2475.0, 1629.0
   east, 15, eg1_data[3], output, sg13g2_IOPadOut30mA, u_pad_eg1_data_3, 2475.0, 1726.0
   east, 16, eg1_data[2], output, sg13g2_IOPadOut30mA, u_pad_eg1_data_2, 2475.0, 1823.0
   east, 17, eg1_data[1], output, sg13g2_IOPadOut30mA, u_pad_eg1_data_1, 2475.0, 1920.0
   east, 18, eg1_data[0], output, sg13g2_IOPadOut30mA, u_pad_eg1_data_0, 2475.0, 2017.0
   east, 19, eg1_credit, input, sg13g2_IOPadIn, u_pad_eg1_credit, 2475.0, 2114.0
   east, 20, IOVDD, I/O supply, sg13g2_IOPadIOVdd, u_pad_iovdd_2, 2475.0, 2211.0
   north, 1, VSS, core ground, sg13g2_IOPadVss, u_pad_vss_4, 368.0, 2475.0
   north, 2, eg3_credit, input, sg13g2_IOPadIn, u_pad_eg3_credit, 465.0, 2475.0
   north, 3, eg3_data[0], output, sg13g2_IOPadOut30mA, u_pad_eg3_data_0, 562.0, 2475.0
   north, 4, eg3_data[1], output, sg13g2_IOPadOut30mA, u_pad_eg3_data_1, 659.0, 2475.0
   north, 5, eg3_data[2], output, sg13g2_IOPadOut30mA, u_pad_eg3_data_2, 756.0, 2475.0
   north, 6, eg3_data[3], output, sg13g2_IOPadOut30mA, u_pad_eg3_data_3, 853.0, 2475.0
   north, 7, eg3_frame, output, sg13g2_IOPadOut30mA, u_pad_eg3_frame, 950.0, 2475.0
   north, 8, eg3_clk, output, sg13g2_IOPadOut30mA, u_pad_eg3_clk, 1047.0, 2475.0
   north, 9, VDD, core supply, sg13g2_IOPadVdd, u_pad_vdd_4, 1144.0, 2475.0
   north, 10, IOVSS, I/O ground, sg13g2_IOPadIOVss, u_pad_iovss_3, 1241.0, 2475.0
   north, 11, IOVDD, I/O supply, sg13g2_IOPadIOVdd, u_pad_iovdd_3, 1338.0, 2475.0
   north, 12, VSS, core ground, sg13g2_IOPadVss, u_pad_vss_3, 1435.0, 2475.0
   north, 13, eg2_credit, input, sg13g2_IOPadIn, u_pad_eg2_credit, 1532.0, 2475.0
   north, 14, eg2_data[0], output, sg13g2_IOPadOut30mA, u_pad_eg2_data_0, 1629.0, 2475.0
   north, 15, eg2_data[1], output, sg13g2_IOPadOut30mA, u_pad_eg2_data_1, 1726.0, 2475.0
   north, 16, eg2_data[2], output, sg13g2_IOPadOut30mA, u_pad_eg2_data_2, 1823.0, 2475.0
   north, 17, eg2_data[3], output, sg13g2_IOPadOut30mA, u_pad_eg2_data_3, 1920.0, 2475.0
   north, 18, eg2_frame, output, sg13g2_IOPadOut30mA, u_pad_eg2_frame, 2017.0, 2475.0
   north, 19, eg2_clk, output, sg13g2_IOPadOut30mA, u_pad_eg2_clk, 2114.0, 2475.0
   north, 20, VDD, core supply, sg13g2_IOPadVdd, u_pad_vdd_3, 2211.0, 2475.0

.. pad_map end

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
the data must not change before the next rising edge at the pins.

Egress. egI_clk, egI_frame and egI_data drive the receiving card of link I
with the timing given in `Egress timing at the pins`_.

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


Egress timing at the pins
=========================

Each egress link forwards its own copy of clk_link on egI_clk. The data
and the strobe are launched from the same clock tree leaf that drives the
egI_clk pad, through a fixed delay line in front of their pads, so that they
change inside the window below at every corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - egI_frame and egI_data against the rising edge of egI_clk at the pins
     - Min
     - Max
   * - change after the edge
     - 0.05 ns
     - 3.2 ns
   * - left to the receiver's setup and the cable and board skew before the
       next edge
     - 6.5 ns
     -
   * - load on each output
     -
     - 10 pF

The late limit is the 10 ns period less the 6.5 ns output delay and the
0.3 ns setup uncertainty. The early limit is the 50 ps hold uncertainty.
Sign-off checks the window with both egI_clk and the data timed from
clk_link through their own pads, at the slow, typical and fast corners. In
route-06 the input of each egI_clk pad was within 0.035 ns of the clock
pins of its five data registers.

The receiving card samples egI_frame and egI_data on the rising edge of
egI_clk that follows the change. In the Liberty models of the die both
egI_clk and egI_data are given as delays from clk_link, so the position of
the data in the window at a given load is the difference of the two arcs.
In test mode egI_clk carries the clk_core pad clock and is not a reference
for the scan outputs (see `Test mode and scan`_).


Reset sequence
==============

Every reset pad is asserted asynchronously and must be held low for at
least 100 ns with clk_core, clk_link and all four ingress clocks running.
spi_sclk may be stopped during a reset.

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

rst_link_n is released last because the credit counts load CREDIT_INIT
from the configuration at that moment, and they take the reset value of 4
if rst_spi_n is still low then or was released without a new write since.

rst_link_n alone restarts the links and reloads the credit counts, and
slices in the core survive it. A slice whose drain was in progress, or had
ended less than 948 ns before, is sent again whole after the release, so
a receiving card must drop a slice number that is repeated after a link
reset. rst_core_n alone clears the slices and the counters and keeps the
credit counts and the configuration. A receiving card must return a
credit for every slice that it began to receive, also one cut by a reset,
and none for a slice that never reached it. The chip gives back the credit
of a slice that a core reset or BIST cut before it reached the card, so the
counts stay equal to the cards' free buffers. rst_spi_n alone returns the
configuration to its reset values, so it must be written again before the
next release of rst_link_n.


SPI bring-up and BIST
=====================

A write is three bytes on spi_mosi, the command (0x80 plus the address)
followed by the data, high byte first. A read is the command byte (the
address with bit 7 clear) followed by 20 more clocks, of which the last 16
bring the data on spi_miso. The first transfer after rst_spi_n is whole and
needs no dummy transfer. The sequence below brings the chip up between
steps 4 and 6 of the reset sequence.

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

Step 7 runs March C- on all nine SRAMs at once. While it runs,
BIST_STATUS (0x06) reads bit 15 set and the pass bits clear. At the end it
reads bit 15 clear, bit 14 set and one pass bit for every macro that read
back every value it wrote.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - BIST_STATUS bit
     - Macro
   * - 2o + b (0 to 7)
     - bank b of output o
   * - 8
     - slice table
   * - 14
     - done
   * - 15
     - running

BIST can be started at any time outside rst_core_n, and a write while it
runs is ignored. During the run the datapath is held as in a core reset,
so slices in the core are lost and an egress frame in progress is cut.
Running it before rst_link_n is released, as in the sequence above, avoids
both. The configuration and the counters survive BIST, and so do the
credit counts, which get back at the end the credit of every slice whose
drain the run cut before it reached the receiving card. rst_core_n stops
a run and clears BIST_STATUS. SPI access continues throughout.


Test mode and scan
==================

In test mode every clock domain runs from the clk_core pad at 25 MHz
(40 ns), the reset pads drive every flip-flop directly, and spi_mosi is the
scan enable, high to shift and low to capture.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - spi_mosi
     - Tester
   * - shift
     - 1
     - 1
     - clk_core at 40 ns, rst_core_n, rst_link_n and rst_spi_n held high
   * - capture
     - 1
     - 0
     - clk_core at 40 ns, the reset pads high or pulsed where a pattern
       tests them

Every input other than test_mode and spi_mosi changes between 0 and 10 ns
after a rising edge of clk_core at its pin. Every output is valid 10 ns
before the next rising edge and does not change before that edge. clk_link,
spi_sclk and the ingress clocks are ignored in test mode. egI_clk carries
the clk_core pad clock, and the tester neither compares it nor uses it as
a strobe reference. egI_frame and spi_miso are not part of the chains.

Chain K takes its scan input from in(K/4)_data[K mod 4] and drives
eg(K/4)_data[K mod 4], with K/4 rounded down. The table gives the chains of
the final netlist. Shift cycles is the number of clocks from a bit at the
input pad to the same bit at the output pad, and a full load takes as many
cycles as the longest chain. Lockup latches add no shift cycle.

.. views_chains begin: written by scripts/views_chains.py (make views-chains), not by hand

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 16 16 18

   * - Chain
     - Scan in
     - Scan out
     - Flip-flops
     - Lockup latches
     - Shift cycles
   * - 0
     - in0_data[0]
     - eg0_data[0]
     - 633
     - 1
     - 633
   * - 1
     - in0_data[1]
     - eg0_data[1]
     - 632
     - 2
     - 632
   * - 2
     - in0_data[2]
     - eg0_data[2]
     - 632
     - 4
     - 632
   * - 3
     - in0_data[3]
     - eg0_data[3]
     - 632
     - 3
     - 632
   * - 4
     - in1_data[0]
     - eg1_data[0]
     - 633
     - 1
     - 633
   * - 5
     - in1_data[1]
     - eg1_data[1]
     - 632
     - 2
     - 631
   * - 6
     - in1_data[2]
     - eg1_data[2]
     - 632
     - 1
     - 632
   * - 7
     - in1_data[3]
     - eg1_data[3]
     - 632
     - 1
     - 632
   * - 8
     - in2_data[0]
     - eg2_data[0]
     - 633
     - 2
     - 633
   * - 9
     - in2_data[1]
     - eg2_data[1]
     - 631
     - 2
     - 631
   * - 10
     - in2_data[2]
     - eg2_data[2]
     - 633
     - 1
     - 633
   * - 11
     - in2_data[3]
     - eg2_data[3]
     - 632
     - 2
     - 632
   * - 12
     - in3_data[0]
     - eg3_data[0]
     - 633
     - 0
     - 633
   * - 13
     - in3_data[1]
     - eg3_data[1]
     - 633
     - 0
     - 633
   * - 14
     - in3_data[2]
     - eg3_data[2]
     - 632
     - 1
     - 632
   * - 15
     - in3_data[3]
     - eg3_data[3]
     - 632
     - 0
     - 632

.. views_chains end

The table is traced from the final netlist by ``scripts/views_chains.py``
(``make views-chains``) with the chain trace of ``make scan-shift``, and
``make views`` fails if it differs. ``make scan-shift`` also shifts a
random pattern through every chain in simulation and fails unless each
returns it after exactly the traced number of cycles. The chain order, the
lockup rule and the tester timing are derived in the Test modes and scan
document.


Hand-off views
==============

``make views`` writes the views below into ``build/views`` from the final
database and GDS of the flow and from the output of a full sign-off run in
``build/signoff/daphnite``. Each view is then read once by the tool that
uses it.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - File
     - Content
     - Read back by
   * - daphnite.gds
     - final layout with seal ring and fill, the GDS that sign-off's DRC
       and LVS judged
     - KLayout, one top cell daphnite with the 2,580 um outline, a seal
       ring and fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
       TopMetal2
   * - daphnite.lef
     - abstract of the die, with signal pins on the Metal5 of the bond
       pads, supply pins on their TopMetal2 and the occupied layers as
       obstructions
     - OpenROAD, read as a library over the final database, with the die
       size and a pin for every port
   * - daphnite_slow.lib, daphnite_typ.lib, daphnite_fast.lib
     - timing model of the die at each corner, in the functional mode with
       propagated clocks on that corner's extraction
     - sta, in a board-level wrapper with a clock on each clock pin, with
       no warning and paths through the model
   * - daphnite.pg.v
     - netlist with the pads and the supply connections, written by
       sign-off from the final database that its LVS compared with the GDS
     - OpenROAD, linked against the kit's LEF, every supply net reaching
       its cells
   * - daphnite.v
     - the same netlist without supply pins, used by sign-off's timing and
       gate simulation
     - sta, with each SPEF and each SDC below
   * - daphnite_slow.spef, daphnite_typ.spef, daphnite_fast.spef
     - sign-off's extraction of the final layout, wire capacitance scaled
       by 1.12 at the slow and 0.88 at the fast corner
     - sta, every driver with a load annotated
   * - daphnite_func.sdc, daphnite_mbist.sdc, daphnite_shift.sdc,
       daphnite_capture.sdc
     - constraints of each mode as sign-off reads them, written back after
       reading
     - sta, with the netlist and a SPEF, reporting worst setup and hold
       slack
   * - SHA256SUMS
     - checksum of every view
     -

The SDC files define ideal clocks. Sign-off and the read-back both set
every clock propagated after reading them, and a user of the netlist and
SPEF must do the same. The mode files are composed as in the sign-off
configuration: func from the functional constraints and the scan-data
exceptions, mbist the same through its own file, and shift and capture
from their own files. The Liberty models take the functional constraints
only, because the scan modes run every domain from clk_core and are timed
on the netlist. Cells with supply pins only are left out of both netlists.
These are the supply pads, the corner cells, the pad and core fillers and
the decap, and the bond pads of the supply pads stand for the supply pads
on their nets.

``make views`` first checks that the final database and GDS are the ones
whose checksums the sign-off report records. It never runs a flow stage or
the sign-off itself, so ``make final`` and ``make signoff`` must have run.
The output folder and the sign-off folder can be given as ``VIEWS_DIR``
and ``SIGNOFF_DIR``. The target fails if a view is missing or empty, if a
reading tool exits with an error or prints an error line, if a reader does
not report its result, and if the pad map or the chain table of this
document differs from the final database. Its logs are kept in
``build/views/logs``. ``make views-check`` repeats the read-back on an
existing folder. ``tests/cases/views_truncate.py`` copies a views folder
with one view cut short, and ``make views-check`` on that copy fails (for
a SPEF cut in half, sta stops with a syntax error).

The gate simulation of the bench on the final netlist, which includes the
BIST run in which every macro passes, is part of sign-off and goes with
these views, together with the pad map above.


Open items
==========

Release 1.1 is signed off. The hand-off views are those of the signing
run sign-04, whose sign-off judged the same database and GDS and gave
SIGNOFF PASS, as did the release run on its results. No later layout is
released: the signing run of the lower-power clock tree, sign-05, failed
sign-off on clk_link port skew (0.648 ns against 0.5, runs/sign-05.rst),
and its successor sign-06 (78dfc2e) passes sign-off but has more hold
cells, more clock skew and a worse SRAM lead than release 1.1, so it is
not released and no views were built from it (runs/sign-06.rst). No design miss is
open; the figures that integration depends on are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Item
     - Figure
     - Record
   * - egress outputs against their forwarded clocks, func and mbist
     - met on 21 of 21 endpoints; worst setup +0.028 ns (eg3_data[3], slow corner), worst hold +0.183 ns (eg2_frame, fast corner)
     - sign-04
   * - clk_core and every other setup, every mode and corner
     - met, worst register-to-register +0.194 ns (slow corner)
     - sign-04
   * - hold, every mode and corner
     - met, worst +0.097 ns
     - sign-04
   * - power on the BIST run
     - 122.46 mW
     - sign-04
   * - static drop on the BIST run
     - 0.30%, against 1.6%
     - sign-04

The egress outputs meet the window of the Egress timing section at every
corner, with 0.028 ns to spare on eg3_data[3] at the slow corner. The
scan chain lengths and the pad map in this document are checked against
the final database of sign-04 by ``make views``. In release 1.0 (sign-01)
eg3_frame reached its pin up to 0.1 ns after that window at the slow
corner.
