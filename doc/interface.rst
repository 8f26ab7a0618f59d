====================================
Daphnite-EBR interface specification
====================================

Daphnite-EBR takes four ingress links and drives four egress links. Ingress
link I carries fragment I of every time slice. The chip gathers the four
fragments of a slice, chooses one output for it, and sends the slice on that
output's egress link as four fragments in input order, fragment 0 first, as
the downstream card returns credits. An SPI slave holds the configuration and
the counters and starts the memory self-test.

This document gives everything that is seen at the pins and in the
registers. The internal structure, the derivations and the budgets behind
the figures are in the Design specification.


Ports
=====

In the table, I is a link number from 0 to 3. Timing is given at the pins,
with a 10 pF load on every output. The last column gives the state of the
port while a reset that covers it is held (see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 14 32 20

   * - Port
     - Dir
     - Side
     - Clock
     - Timing budget
     - While in reset
   * - inI_clk
     - in
     - west (I = 0, 1), south (I = 2, 3)
     - own
     - 10 ns period, within 100 ppm
     - must keep running
   * - inI_frame, inI_data[3:0]
     - in
     - as inI_clk
     - inI_clk, rising
     - valid from 4.5 ns after a rising edge until the next rising edge,
       which samples them
     - ignored
   * - egI_clk
     - out
     - east (I = 0, 1), north (I = 2, 3)
     - copy of clk_link
     - reference for egI_frame and egI_data
     - runs
   * - egI_frame, egI_data[3:0]
     - out
     - as egI_clk
     - egI_clk, rising
     - change between 0.05 ns and 3.2 ns after a rising edge of egI_clk and
       hold until the next change, so the receiver samples them on the
       following rising edge
     - 0
   * - egI_credit
     - in
     - as egI_clk
     - asynchronous
     - each level held for at least 15 ns
     - ignored during rst_link_n
   * - clk_core
     - in
     - south
     -
     - 7.407 ns (135 MHz), 40 ns in shift and capture
     - must keep running
   * - clk_link
     - in
     - west
     -
     - 10 ns period, within 100 ppm
     - must keep running
   * - spi_sclk
     - in
     - west
     -
     - period at least 100 ns, idle low
     - may stop
   * - rst_core_n, rst_link_n, rst_spi_n
     - in
     - south
     - asynchronous
     - low for at least 100 ns
     -
   * - spi_cs_n, spi_mosi
     - in
     - west
     - spi_sclk, rising
     - setup 10 ns, hold 0 ns
     -
   * - spi_miso
     - out
     - west
     - spi_sclk, falling
     - valid at most 10 ns after a falling edge, held until the next
       falling edge
     - 0 (see `Resets`_)
   * - test_mode
     - in
     - south
     - static
     - 0 in functional use
     -

The die also carries five VDD and five VSS core supply pads and four IOVDD
and four IOVSS pads. Their positions, and the order of all pads on each
side, are in the Integration notes.

All clocks are asynchronous to each other. Timing was closed with a setup
uncertainty of 3% of each period and a hold uncertainty of 50 ps, so the
jitter of each clock at the pins must stay inside those figures. The
ingress clocks and clk_link may differ from their nominal 100 MHz by up to
100 ppm in either direction.


Link format
===========

Ingress and egress use the same format. A link moves one nibble on each
rising edge of its clock, most significant nibble first. The frame strobe is
high from the first header nibble to the last CRC nibble.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Field
     - Bits
     - Content
   * - slice
     - 16
     - time-slice number, one higher on each fragment of a link, modulo
       65,536
   * - source
     - 8
     - source ID of the sender
   * - length
     - 8
     - payload bytes, 1 to 128
   * - payload
     - 8 x length
     - data bytes, each sent high nibble first
   * - crc
     - 16
     - CRC-16/CCITT-FALSE over the header and payload bytes

A fragment is 12 + 2 x length nibbles long, 268 nibbles at the maximum
length. The CRC uses the polynomial 0x1021 and the initial value 0xFFFF,
with no reflection and no final inversion. It is computed over the four
header bytes and the payload bytes in the order sent, and its check value
for the ASCII string ``123456789`` is 0x29B1. An inverted CRC has every one
of its 16 bits complemented.

As an example, slice 0x0164 from source 0x20 with the payload bytes 0xA5 and
0x5A has the CRC 0x9B70. It is sent as the 16 nibbles
``0 1 6 4 2 0 0 2 A 5 5 A 9 B 7 0``, and with an inverted CRC the last four
nibbles are ``6 4 8 F``.

An ingress sender must hold the strobe low for at least two cycles between
fragments. At full rate a link sends maximum-length fragments with exactly
two idle cycles, which is one fragment every 270 link cycles. The egress
holds the strobe low for exactly one cycle between fragments, and between
slices when the next slice has ended at the ingress pins, or timed out, and
has credit 1 us before the last nibble of the previous one; otherwise the
gap between slices is one cycle or more. A full-rate slice
therefore takes 4 x 269 = 1,076 link cycles on an egress link against
1,080 on the ingress side.


Ingress
=======

The ingress samples inI_frame and inI_data on every rising edge of inI_clk.
A fragment is a run of nibbles with the strobe high. The first eight nibbles
of the run are the header and the last four are the CRC. A run shorter than
12 nibbles has no complete header. It is discarded and counted in IN_DROPS.

When the header is complete, the ingress decides whether to take the
fragment. It applies the two checks below in this order. A fragment that
fails either of them is discarded whole and counted once in IN_DROPS.

1. Sequence check. Each link keeps an expected slice number and the slice
   number of the previous fragment. The first fragment after a link reset,
   a core reset or a BIST run passes and sets both. After that, a fragment
   passes when its slice number equals the expected number or the previous
   number plus one. After every fragment, the previous number becomes its
   slice number, and the expected number becomes its slice number plus one
   if it passed, or the old expected number plus one if it failed.
2. Admission. The fragment is admitted only if the core is out of reset and
   BIST, and the ingress FIFO has at least two free entries.

The sequence check keeps a single bit error in a slice number from
reaching the slice table, and two consecutive numbers resynchronize a link
whose numbering jumped, at the cost of one fragment. The table follows one
link through a bit error and a restart.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Slice received
     - Expected before
     - Previous before
     - Result
   * - 0x0163
     - 0x0163
     - 0x0162
     - passes
   * - 0x8164
     - 0x0164
     - 0x0163
     - fails (bit 15 flipped), dropped
   * - 0x0165
     - 0x0165
     - 0x8164
     - passes
   * - 0x0500
     - 0x0166
     - 0x0165
     - fails (link restarted), dropped
   * - 0x0501
     - 0x0167
     - 0x0500
     - passes as previous plus one

An admitted fragment is forwarded even when it is damaged. The ingress
marks it with the following flags, and a fragment with any flag is sent on
with its stored bytes and an inverted CRC and counted in IN_ERRORS.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set when
   * - CRC error
     - the received CRC differs from the CRC of the received header and
       payload
   * - length error
     - the number of payload bytes received differs from the header length,
       the header length is 0 or above 128, or the payload has an odd number
       of nibbles (the last nibble is not stored)
   * - overflow
     - the FIFO ran short of room during the payload. The rest of the
       payload is discarded and the fragment ends with the last data word
       stored, so its stored length is eight bytes per data word written.

At most 128 payload bytes of a fragment are stored. While an ingress unit is
held in reset it ignores its link. After the reset ends it waits for the
strobe to be low before it looks for the next fragment, so a fragment in
progress at the release is ignored. Fragments ignored in reset are not
counted.


Slice assembly
==============

The core takes heads from the four ingress FIFOs one at a time, in
round-robin order over the inputs that have no fragment in progress. The
slice table, indexed by slice[7:0], decides what becomes of each head.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Slice-table entry for slice[7:0]
     - Outcome
   * - open for this slice, no fragment from this input yet
     - the fragment joins the slice
   * - open for this slice, fragment from this input already in
     - head dropped and counted in IN_LATE
   * - open for a slice with another slice[15:8]
     - head dropped and counted in IN_LATE, the open slice is untouched
   * - holds this slice, which has completed or timed out since the last
       core reset or BIST run
     - head dropped and counted in IN_LATE
   * - any other state
     - a new slice is opened on an output

When a head is dropped, its data and tail are discarded as they arrive. A
slice is complete when the tails of all four fragments are in.

A new slice goes to an output with a free descriptor. Each output has N
descriptors, which is the number of slices it can hold. N is 4, and
figures that depend on it are also given as a function of N. The available
credit of an output is its credit count less the slices that are assigned
to it and whose drain has not started, a slice that a link reset put back
counting as not yet drained. Outputs with a free descriptor and available
credit above zero are preferred. If none exists, every output with a free
descriptor is a candidate. CONTROL.ASSIGN_MODE then picks one candidate.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ASSIGN_MODE
     - Choice among the candidates
   * - 0
     - the next output after the last one chosen, in the order 0, 1, 2, 3,
       0. After a core reset or BIST run the search starts at output 0.
   * - 1
     - the output with the most available credit, the lowest index on a tie

If no output has a free descriptor, the head waits at the front of its FIFO
and heads from other inputs are still taken. When every output has a free
descriptor and positive available credit, mode 0 sends consecutive new
slices to consecutive outputs, so a testbench can predict the output of
every slice. Otherwise it checks the rule above.


Egress
======

An output drains its slices one at a time. A slice can drain once it is
complete or timed out and the output's credit count is above zero. Among
the slices that can drain, the one opened first leaves first. Note that a
complete slice can therefore overtake an older slice on the same output that
is still waiting for a fragment. The credit count falls by one when a drain
starts.

A drained slice leaves as four fragments, 0 to 3 in that order. Each
fragment carries the slice number, the source ID as received, and a length
equal to the number of payload bytes stored for it.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Fragment in the core
     - Sent as
     - CRC
   * - whole and without a flag
     - header and payload as received
     - correct
   * - with a CRC, length or overflow flag, or cut by a link reset
     - header with the stored length, and the stored payload
     - inverted
   * - missing (its tail had not arrived when the slice timed out)
     - header with source 0xFF and length 0, no payload
     - inverted

For example, a missing fragment of slice 0x0164 is sent as
``0 1 6 4 F F 0 0 4 9 D F``. The strobe never drops inside a fragment
except when a reset cuts it (see `Resets`_).


Credits
=======

Every edge of egI_credit, rising or falling, returns one credit to output I.
A credit stands for one slice. The count is 8 bits wide and stops at 255.
Every level of egI_credit must be held for at least 15 ns (two clk_core
periods) so that no edge is missed.

A receiving card returns one credit for every slice whose first nibble it
has received, whether the slice arrived whole or was cut by a reset, and
none for a slice that never reached its pins. A slice counts as received
once the first nibble of its fragment 0 has been driven for a whole
clk_link cycle.

When rst_link_n is released, the count is loaded with the output's
CREDIT_INIT value, and the level of egI_credit at that moment becomes the
reference for the next edge. The level at the release never counts as a
credit. A credit edge is in the count, and can start a drain, within 6
clk_core cycles of reaching the pad. The credit edge detection is not
touched by rst_core_n or BIST, so credits returned during either are
counted.


Throughput
==========

With all four ingress links at full rate and credits returned as slices
leave, no fragment is dropped, and each output sends one slice per 1,080
ingress link cycles on average. An output needs two descriptors at full
rate, and a third for up to 948 ns at each slice boundary while the slice
just drained is held (see `Resets`_). A credit pause of up to (N - 2) x
10.8 us - 0.95 us (20.6 us at N = 4), counted from the first nibble of the
slice that takes the output's last credit, on any set of outputs, all four
at once included, therefore loses nothing. Beyond that, and while no other
output has room, heads wait, the ingress FIFOs fill, the fragment then
arriving is cut with the overflow flag, and the fragments after it are
dropped whole and counted in IN_DROPS.

After a pause, an output clears its backlog at 4 link cycles in every 1,080,
because it sends a slice in 1,076. A backlog of one slice clears in about
2.9 ms at full rate, and a second pause within that time has a
correspondingly smaller budget.


Timeout
=======

The age of a slice counts in steps of 16 clk_core cycles from the cycle in
which its first head was taken. A slice that is still open when its age
reaches TIMEOUT times out, which happens between 16 x (TIMEOUT - 1) and
16 x TIMEOUT + 2 clk_core cycles after its first head. TIMEOUT = 0 disables
the timeout. The value in force is compared with every open slice in every
cycle, so a lower value takes effect at once on slices already open.

At the timeout, every fragment of the slice whose tail has not arrived is
missing. An input whose fragment for that slice is in progress discards its
remaining words up to and including the tail, and a head for the slice that
arrives later is dropped. The slice then drains as described in `Egress`_
and is counted in OUT_SLICES and OUT_TIMEOUTS.

TIMEOUT must be longer than the largest skew between the links plus one
fragment time (2.7 us at full length), and shorter than
(4 x N - 3) x S - 0.9 us, where S is the time from one slice head to the
next on a link (34.2 us at N = 4 with full-length fragments, S = 2.7 us),
above which a link that stops sending fills the descriptors. The reset
value 0x0100 (30.3 us) meets both limits at full length for a skew of up
to 27 us.


SPI port
========

The port works in SPI mode 0. spi_sclk idles low, spi_mosi and spi_cs_n are
sampled on rising edges, and spi_miso changes on falling edges. Every field
is sent most significant bit first. A transfer is framed by spi_cs_n low and
carries one command. The first byte is the command, with bit 7 set for a
write and clear for a read, and bits 6:0 holding the register address.

spi_miso is driven at all times. It is 0 while spi_cs_n is high and during
every bit of a transfer other than the data bits of a read. While spi_cs_n
is high, the bit counter and shift register are held clear, so every
transfer starts at command bit 7 whatever happened before. rst_spi_n does
not act on them.

A write takes 24 rising edges of spi_sclk.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rising edge
     - spi_mosi
     - spi_miso
   * - 1
     - 1 (write)
     - 0
   * - 2 to 8
     - address bits 6 to 0
     - 0
   * - 9 to 24
     - data bits 15 to 0
     - 0

The register is written at the 24th rising edge. A write cut short by
spi_cs_n rising earlier writes nothing, and edges after the 24th are ignored
until spi_cs_n rises.

A read takes 28 rising edges, with four turnaround bits between the address
and the data.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rising edge
     - spi_mosi
     - spi_miso
   * - 1
     - 0 (read)
     - 0
   * - 2 to 8
     - address bits 6 to 0
     - 0
   * - 9 to 12
     - ignored (turnaround)
     - 0
   * - 13 to 28
     - ignored
     - data bits 15 to 0

Each data bit is driven on the falling edge before the rising edge at which
the master samples it, so bit 15 is driven on the falling edge after the
12th rising edge. spi_miso returns to 0 on the falling edge after the 28th
rising edge. The value returned is a snapshot of all 16 bits of the
register, taken in one clk_core cycle between the 8th and 9th rising edges.
The snapshot is sent only if the core has acknowledged the request by the
12th rising edge, and the read returns 0 otherwise. With clk_core running
and spi_sclk within the limits below, the acknowledge is always in time
outside rst_core_n.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - SPI timing at the pins
     - Min
     - Max
   * - spi_sclk period
     - 100 ns
     -
   * - spi_sclk high time, low time
     - 50 ns
     -
   * - spi_mosi, spi_cs_n setup to a rising edge
     - 10 ns
     -
   * - spi_mosi, spi_cs_n hold after a rising edge
     - 0 ns
     -
   * - spi_miso valid after a falling edge
     -
     - 10 ns
   * - spi_cs_n low to the first rising edge
     - 50 ns
     -
   * - last rising edge to spi_cs_n high
     - 50 ns
     -
   * - spi_cs_n high between transfers
     - 100 ns
     -

At 10 MHz these figures leave 40 ns of each 50 ns half period to the board
and the master in each direction.


Registers
=========

Registers are 16 bits wide. Writes to read-only or unmapped addresses are
ignored, and reads of unmapped addresses and of reserved bits return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 14 42

   * - Address
     - Name
     - Access
     - Reset value
     - Cleared by
     - Content
   * - 0x00
     - ID
     - R
     - 0xDA01
     -
     - identification
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - rst_spi_n
     - bit 0 ASSIGN_MODE (0 round-robin, 1 most available credit)
   * - 0x02
     - TIMEOUT
     - RW
     - 0x0100
     - rst_spi_n
     - slice timeout in units of 16 clk_core cycles, 0 disables
   * - 0x03
     - CREDIT_INIT01
     - RW
     - 0x0404
     - rst_spi_n
     - bits 7:0 output 0, bits 15:8 output 1, initial credits
   * - 0x04
     - CREDIT_INIT23
     - RW
     - 0x0404
     - rst_spi_n
     - bits 7:0 output 2, bits 15:8 output 3, initial credits
   * - 0x05
     - BIST_CONTROL
     - W
     -
     -
     - writing bit 0 = 1 starts BIST, reads as 0
   * - 0x06
     - BIST_STATUS
     - R
     - 0x0000
     - rst_core_n
     - bit 15 running, bit 14 done, bits 8:0 pass per macro
   * - 0x10 + i
     - IN_FRAGMENTS[i]
     - R
     - 0
     - rst_core_n
     - counter, see below
   * - 0x14 + i
     - IN_ERRORS[i]
     - R
     - 0
     - rst_core_n
     - counter
   * - 0x18 + i
     - IN_DROPS[i]
     - R
     - 0
     - rst_core_n
     - counter
   * - 0x1C + i
     - IN_LATE[i]
     - R
     - 0
     - rst_core_n
     - counter
   * - 0x20 + o
     - OUT_SLICES[o]
     - R
     - 0
     - rst_core_n
     - counter
   * - 0x24 + o
     - OUT_TIMEOUTS[o]
     - R
     - 0
     - rst_core_n
     - counter
   * - 0x28 + o
     - CREDIT[o]
     - R
     -
     -
     - bits 7:0 credit count, bits 11:8 descriptors in use (0 to 4)

A write to CONTROL, TIMEOUT or CREDIT_INIT01/23 reaches the core within 6
clk_core cycles of the 24th rising edge. The core keeps its own copy of all
four registers and loads it whole, so every decision in the core uses
either the old or the new configuration and never a mix. CREDIT_INIT is
used only when rst_link_n is released. A read of these registers returns
the last value written, or the reset value.

In BIST_STATUS, pass bit 2o + b belongs to bank b of output o, and pass
bit 8 to the slice table. The pass bits read 0 until done is set. The
credit count in CREDIT[o] is loaded with CREDIT_INIT when rst_link_n is
released and survives rst_core_n and BIST. The descriptor field counts
descriptors that hold a slice, a slice still held after its drain
included, and is 0 after a core reset or BIST run.

The counters are 16 bits wide and wrap. They are kept in the clk_core
domain and cleared by rst_core_n only, so they survive rst_link_n and BIST.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Counter
     - Adds one for each
     - Notes
   * - IN_FRAGMENTS[i]
     - head that the core takes from ingress FIFO i
     - includes heads then dropped by the slice table
   * - IN_ERRORS[i]
     - tail from FIFO i with a CRC, length or overflow flag, and fragment of
       input i that the core closes as cut at a link reset
     - counted when the core reads the tail, also for a fragment that is
       being discarded
   * - IN_DROPS[i]
     - fragment discarded whole by ingress unit i (sequence check, no FIFO
       room, core not ready, shorter than 12 nibbles)
     - a reset of the ingress unit never changes the count itself
   * - IN_LATE[i]
     - head from input i dropped by the slice table (late, duplicate,
       another slice on the entry)
     - see `Concurrent requests`_ for a head that meets its own timeout
   * - OUT_SLICES[o]
     - slice drained by output o
     - counted when the slice's descriptor is freed, 128 clk_core cycles
       (948 ns) after its last word enters the egress FIFO and up to 0.8 us
       after its last nibble leaves the pins
   * - OUT_TIMEOUTS[o]
     - drained slice that had timed out
     - also counted in OUT_SLICES

Once traffic has stopped and every slice has drained, each link i obeys
IN_FRAGMENTS[i] + IN_DROPS[i] = runs sent outside the resets, those shorter
than 12 nibbles included, less those lost from the ingress FIFO at a link
reset (see `Resets`_), and the sum of OUT_SLICES over the outputs equals the
number of slices opened. A testbench checks the counters against its model
at such a point.


Resets
======

Each reset pad is asserted asynchronously and may be asserted at any time.
It must be held low for at least 100 ns with clk_core, clk_link and all
four ingress clocks running. spi_sclk may be stopped. An ingress clock that
stops while the chip runs must be followed by rst_link_n once it runs again.

rst_spi_n sets the configuration registers to their reset values
asynchronously, without a spi_sclk edge. Note that a two-state simulation
gives no edge on a reset that is already low at time 0, so the registers of
the SPI domain show their reset values there only after spi_sclk edges
during the reset. A testbench can give them with spi_cs_n high, when no
transfer is framed (see the Verification document, section Power-on
reset).

.. list-table::
   :header-rows: 1
   :widths: 12 36 26 26

   * - Reset
     - Clears
     - Keeps
     - At the ports while held
   * - rst_core_n
     - every slice in the core, both sides of every FIFO, the ingress units
       and egress serializers, the counters, BIST_STATUS and a BIST run in
       progress
     - credit counts and credit edge detection, configuration in the SPI
       registers and the core copy
     - fragments ignored, egI_frame and egI_data 0 within 65 ns of the
       assertion, SPI reads return 0x0000 as given in `Concurrent
       requests`_, SPI writes to the configuration are taken
   * - rst_link_n
     - the ingress units, egress serializers, both sides of every FIFO and
       the credit counts
     - slices in the core, with every fragment in progress closed as cut,
       the counters and the configuration
     - fragments ignored, egI_frame and egI_data 0 at once, credit edges
       ignored
   * - rst_spi_n
     - the configuration registers and the core copy, which return to their
       reset values
     - all traffic and credit state, and the bit count of a transfer in
       progress
     - SPI writes are not taken and spi_miso is 0

An egress frame in progress when rst_core_n, BIST or rst_link_n begins ends
with the strobe dropped and no CRC. After rst_core_n or BIST the slice is
lost. The receiving card returns the credit of a slice that it had begun to
receive (see `Credits`_), and the chip gives back, when the reset or BIST
ends, the credit of every other slice whose drain had started, so each
count again equals its card's free buffers. rst_link_n stops the drain of that slice and returns
its slot to the drain queue. The same happens to every slice whose last
word entered the egress FIFO less than 128 clk_core cycles (948 ns) before
the reset reached the core, because its descriptor is held until then
while the FIFO and serializer finish it. Once the reset has ended and the
reloaded count allows, each such slice is sent again whole, from fragment
0, in its place in the oldest-first order, and takes one credit. A slice
whose last nibble had already left the pins within that time is sent
again too, so a receiver must drop a repeated slice number after a link
reset.

At rst_link_n, the core closes each fragment in progress as if a tail with
the cut flag had arrived. Its stored length is eight bytes per data word
written, capped at the header length. A head whose slice-table decision was
made before the reset reached the core is taken, so it is counted in
IN_FRAGMENTS (and in IN_LATE if it was late) and its fragment is closed as
cut and counted in IN_ERRORS. Words still in the ingress FIFOs are lost, and
so are heads that the reset reaches earlier in their decision. These are
counted in neither IN_FRAGMENTS nor IN_LATE.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - First access after the release
   * - rst_core_n
     - a fragment whose strobe rises 100 ns or more after the release is
       taken. A read whose 8th rising edge comes after the release returns
       the register value.
   * - rst_link_n
     - a fragment whose strobe rises 100 ns or more after the release is
       taken. The credit count equals CREDIT_INIT from 3 clk_core cycles
       after the release, and a credit edge more than 6 clk_core cycles after
       the release is counted.
   * - rst_spi_n
     - the first transfer after the release is whole, and a write is taken
       if its transfer started after the release

The resets may overlap in any order. The effects add up, and the order of
release is free, with one exception. Credit counts load CREDIT_INIT from
the core copy at the release of rst_link_n, so if rst_spi_n is still held
then, or was released without a new write since, they load the reset value
of 4. Bring-up therefore releases rst_spi_n and rst_core_n, writes the
configuration, and releases rst_link_n last (see the Integration notes).


BIST
====

Writing 1 to bit 0 of BIST_CONTROL starts March C- on all nine SRAMs at
once. A write while BIST runs is ignored, and no reset starts BIST. At the
start, BIST_STATUS reads running = 1 and done = 0 with the pass bits clear.
The run ends within 100 us, after which BIST_STATUS reads running = 0,
done = 1 and a pass bit for every macro that read back every value it
wrote. A passing chip reads 0x41FF.

From start to end, the datapath is held as in a core reset. Slices in the
core are lost, an egress frame in progress is cut, the credits of slices
that had not reached the pins are given back at the end (see `Resets`_),
and the ingress units ignore their links. Both
sides of every FIFO are cleared, and traffic is taken again only after both
sides are clear, for fragments whose strobe rises 100 ns or more after the
end. Credit counts, the configuration and the counters survive BIST.
rst_core_n stops a run and clears BIST_STATUS. SPI access continues
throughout, and software polls BIST_STATUS for done.


Test mode
=========

With test_mode high, every clock domain runs from the clk_core pad, the
reset pads drive every flip-flop directly, and spi_mosi is the scan enable.
Scan chain K (0 to 15) takes its input from in(K/4)_data[K mod 4] and
drives eg(K/4)_data[K mod 4], with K/4 rounded down. Each chain holds
about 631 flip-flops. The exact lengths follow the netlist and are listed
in the Test modes and scan document. egI_clk then carries the clk_core pad
clock. test_mode must be held low in functional use.


Concurrent requests
===================

This section gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, both outcomes are allowed and
a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Resource
     - Requests
     - Outcome
   * - slice-table entry
     - two heads of one slice in consecutive cycles
     - the table forwards the first decision to the second, so the first
       head opens the slice and the second joins it. Which input opens the
       slice is free, and the slice is the same either way.
   * - slice-table entry
     - head and the timeout release of its slice in one cycle
     - the release goes first and the head is dropped and counted in
       IN_LATE
   * - slice-table entry
     - head taken after the slice timed out but before the release reached
       the table
     - the join is refused because the slice no longer accepts fragments,
       and the input discards the fragment. It is not counted in IN_LATE.
       The fragment is sent as missing in both cases.
   * - slice-table entry
     - head and an open slice of another slice[15:8]
     - the head is dropped and counted in IN_LATE, the open slice is not
       changed
   * - slice-table entry
     - head and a link reset
     - while the link reset is seen in the core, no head is taken. A head
       already decided is taken and counted, and its fragment is closed as
       cut. A head whose decision is still in progress is abandoned with
       its FIFO and counted in neither IN_FRAGMENTS nor IN_LATE.
   * - descriptor
     - tail taken from the ingress FIFO in the cycle of the timeout or the
       cycle before
     - the timeout wins and the fragment is missing
   * - descriptor
     - join and timeout of that slice in one cycle
     - the join is refused and the input discards the fragment up to and
       including its tail
   * - descriptor
     - data word for a slice that has timed out or drained
     - never written. A descriptor is freed only after its drain and the
       948 ns hold, when no write to it is in flight and its release has
       been taken by the slice table, and it is given to a new slice no
       earlier than the next cycle.
   * - SRAM bank
     - fragment write and drain read in one cycle
     - the write goes first and the read follows one cycle later. Nothing
       changes at the egress pins.
   * - credit count
     - credit edge and drain start in one cycle
     - both apply and the count is unchanged. The new credit can start a
       drain from the next cycle.
   * - credit count
     - credit edge at a count of 255
     - the count stays at 255 and the credit is lost
   * - credit count
     - credit edge during rst_core_n or BIST
     - counted
   * - credit count
     - credit edge during rst_link_n, or within 6 clk_core cycles after its
       release
     - not counted during the reset, free within the 6 cycles
   * - counter
     - SPI read snapshot and a counted event in one cycle
     - the event is in this read or in the next one, and all 16 bits come
       from one cycle
   * - configuration
     - SPI write and its use in the core
     - the core copy is loaded whole, so a decision uses the old or the new
       configuration and never a mix. A lower TIMEOUT applies to open
       slices at once.
   * - configuration
     - SPI write completing while rst_spi_n is held, or rst_spi_n released
       during a write
     - not taken if its 24th rising edge falls while rst_spi_n is low or is
       one of the first two rising edges after the release, free for the
       third, taken from the fourth on
   * - SPI read
     - read during rst_core_n
     - returns 0x0000 if rst_core_n fell before the 8th rising edge and is
       still low 4 clk_core cycles after it, the register value if it rose
       before the 8th rising edge or fell 3 clk_core cycles or more after
       it, either in between
   * - BIST
     - start during traffic
     - the datapath is held as in a core reset for the whole run (see
       `BIST`_)
   * - BIST
     - start while a run is in progress, or during rst_core_n
     - ignored
   * - BIST
     - rst_core_n during a run
     - the run stops, BIST_STATUS reads 0, and the datapath is reset
   * - resets
     - any two resets overlapping, in any order of assertion and release
     - the effects add up, with the credit-load exception given in
       `Resets`_
