=================================
Daphnite-EBR design specification
=================================

Daphnite-EBR is a four-in, four-out time-slice event builder on its own die
in IHP SG13G2. Each ingress link delivers one fragment of every time slice.
The chip collects the four fragments of a slice in the staging memory of
one output and sends the slice on that output's egress link, fragment 0
first, as downstream credits allow. The core runs at 135 MHz, the links at
100 MHz and the SPI port at up to 10 MHz.

The chip is one flat level, ``daphnite``, with its pad ring, nine SRAMs and
the logic in one database. The top module holds the pads, the test-mode
pad multiplexers and one instance ``u_core`` of ``daphnite_core``, which
instantiates every unit. No block is hardened on its own, so every figure
in this document is flat.

Behaviour at the pins and registers is defined in the Interface
specification. This document gives the structure that produces it, and the
derivation of the sizes, budgets and margins.


Link format
===========

The link format, the CRC and the ingress checks are given in the Interface
specification, sections Link format and Ingress. Inside the chip a fragment
travels as 66-bit words, a 2-bit kind above 64 data bits, through the
ingress FIFO, the crossbar and the egress FIFO.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Word
     - Kind
     - Data bits
   * - ingress head
     - 1
     - [31:0] header as received, [63:32] zero
   * - data
     - 2
     - up to eight payload bytes, the first in [63:56], a last partial word
       padded with zeros in its low bytes
   * - ingress tail
     - 3
     - [7:0] stored payload bytes (0 to 128), [8] CRC error, [9] length
       error, [10] overflow, others zero
   * - egress head
     - 1
     - [31:0] header to send with the stored length, [32] invert the CRC,
       others zero

Kind 0 is not used. The egress serializer sends the header, then as many
payload bytes as the header length gives from the data words that follow,
then the CRC, then one idle cycle. After a reset it drops data words until
it sees a head, so a fragment whose head was cleared from the egress FIFO
by rst_link_n is never sent in part. The cut flag exists only inside the
core, as bit 11 of a tail write to a descriptor.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - Unit (module)
     - Count
     - Clock
     - Contents
   * - ingress
     - 4
     - inI_clk
     - nibble deserializer, CRC delay of four nibbles, header capture,
       sequence check, admission, CRC-16 and length check, 64-bit word
       packer, Gray-coded drop count
   * - ingress FIFO (async_fifo)
     - 4
     - inI_clk to clk_core
     - 8 entries of 66 bits, Gray pointers, registered read port
   * - assigner
     - 1
     - clk_core
     - slice table in a 256x32 SRAM, valid and used flip-flops for each of
       the 256 entries, read-modify-write pipeline with forwarding,
       destination choice
   * - scheduler
     - 1
     - clk_core
     - state for each input, 4x4 matching every cycle, registered grants,
       64-bit crossbar multiplexers, bank write addresses
   * - output unit (output_unit)
     - 4
     - clk_core
     - write input register, two 256x64 banks, N descriptors in
       flip-flops, completion and timeout, release handshake, drain
       sequencer, drained-slot hold, credit counter
   * - egress FIFO (async_fifo)
     - 4
     - clk_core to clk_link
     - 4 entries of 66 bits, Gray pointers, registered read port
   * - egress
     - 4
     - clk_link
     - word-to-nibble serializer, CRC-16 generator, frame strobe,
       forwarded clock, fixed delay on data and strobe
   * - credit synchronizer (credit_sync)
     - 4
     - clk_core
     - two synchronizer stages and an edge detector with a reference
       register and a pulse register, placed at the credit pad
   * - SPI slave (spi_slave)
     - 1
     - spi_sclk
     - shift register and bit counter, command decoder, configuration
       registers, toggles toward the core
   * - status
     - 1
     - clk_core
     - the core copy of the configuration, counters, read snapshot,
       BIST start, age tick
   * - MBIST (mbist)
     - 1
     - clk_core
     - March C- controller on the BIST ports of all nine SRAMs,
       registered compare beside each macro, result per macro
   * - clock and reset (clock_reset)
     - 1
     - all
     - test clock multiplexers, reset synchronizers for every domain

SRAMs, clock gates, clock multiplexers, synchronizers and the egress delay
cells sit behind the wrappers ``sram_256x64``, ``sram_256x32``,
``clock_gate``, ``clock_mux``, ``synchronizer`` and ``delay_line``. Every
register group with a common enable (FIFO entries, descriptor fields,
configuration, wide counters) is clocked through ``clock_gate``. Its test
enable is the scan enable, ORed with the reset of the gated registers'
domain: core_rst_n for the assigner, the output units and the status
counters and snapshot, and spi_rst_n for the SPI registers. A two-state
simulator gives no edge on a reset that is low from time 0, so a gated
register would otherwise take its reset only at its first enable. The
core copy of the configuration opens its gate for its own reset
(core_config_rst_n) only, because during rst_core_n it would sample the SPI
registers in every cycle, possibly while a write changes them. The gates
of the FIFOs use the scan enable alone.

A fragment takes this path. The ingress unit packs the payload nibbles
into 64-bit words by shifting and writes one head word, the payload words
and one tail word into its FIFO. A maximum fragment is 18 words in 268 link
cycles, one word every 20 core cycles or so. The front word of each FIFO is
held in a read register in clk_core. The assigner pops head words and
decides the slice and output. The scheduler pops data and tail words of
inputs with an open fragment and passes them through the crossbar to the
output unit. There the word is registered once more and then written into
the banks (data) or the descriptor (tail). A complete or timed-out slice is
drained from the banks into the egress FIFO, and the egress unit
serializes it. The read register of each FIFO and the write input register
of each output unit cut paths that missed the 7.407 ns period. The second
adds one cycle between the crossbar and the descriptor, so a completed
slice starts to drain one cycle after its last tail is passed on.

The units meet at the boundaries below. The port connections in
``daphnite_core`` are the contract between them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signals
     - From, to
     - Meaning
   * - in_valid[i], in_word[i]
     - ingress FIFO, assigner and scheduler
     - front word from the read register, shown ahead.
       in_pop[i] = head_pop[i] | data_pop[i] removes it at the clock edge.
   * - head_pop[i]
     - assigner, FIFO
     - pops a head word. The assigner pops only heads and the scheduler
       pops only data and tails, never both on one input in one cycle.
   * - in_idle[i]
     - scheduler, assigner
     - input i has no fragment open or discarding
   * - assign_valid, assign_drop, assign_new, assign_input,
       assign_output, assign_slot, assign_header
     - assigner, scheduler and output units
     - one decision at most per cycle, pulsed in the cycle of its head pop.
       A drop sends the input to discard. Otherwise the head joins
       (assign_new = 0) or opens (assign_new = 1) the given slot.
   * - slot_free[o][s], credit_available[o]
     - output unit, assigner
     - registered, so each reflects an assignment one cycle later. The
       assigner opens no new slice for four cycles after an opening, until
       its registered choice reflects it. credit_available is signed,
       10 bits, and counts a slice put back by a link reset as not yet
       drained.
   * - release_valid[o], release_slice[o], release_ready[o]
     - output unit, assigner
     - valid is held until ready. On the transfer the assigner clears the
       valid bit of the slice if the stored tag matches.
   * - timeout_valid[o], timeout_slot[o]
     - output unit, scheduler
     - one-cycle pulse when a slot times out
   * - slot_accepting[o][s]
     - output unit, scheduler
     - the slot is open and not timed out, registered
   * - write_valid[o], write_tail[o], write_slot[o], write_fragment[o],
       write_offset[o], write_data[o]
     - scheduler, output unit
     - one data word or one tail (stored bytes and flags) per output per
       cycle, registered in the output unit before use
   * - link_reset
     - clock and reset, assigner and scheduler
     - rst_link_n synchronized into clk_core, a level
   * - eg_room, eg_write, eg_word
     - output unit, egress FIFO
     - room is at least two free entries, registered
   * - credit_pulse[o]
     - credit synchronizer, output unit
     - one pulse per credit edge
   * - head_pulse, late_pulse, error_pulse, slice_pulse,
       timeout_pulse, drop_gray, credit_count, slots_used
     - units, status
     - counter events and CREDIT register fields
   * - age_tick, config_core
     - status, output units and assigner
     - a pulse every 16 core cycles, and the configuration copy
   * - spi_config, config_toggle, read_toggle, read_address,
       read_data, read_ack_toggle, bist_toggle
     - SPI slave, status
     - configuration and reads cross by toggle handshakes only
   * - bist_bus, bist_data, bist_running
     - MBIST, SRAM wrappers and clock and reset
     - common march bus, read data of each macro, datapath hold

The scheduler moves at most one word into each output and out of each
input per cycle. Grants are registered, and the 64-bit crossbar
multiplexer acts in the cycle after the grant.


Slice assembly
==============

The assigner serves heads one at a time, in round-robin order over inputs
that are idle and show a head at the front of their FIFO. It marks an input
busy from the read of its head until the decision is committed, so an input
never has two heads in flight. The head is popped, and counted in
IN_FRAGMENTS, only when its decision is committed. The slice table is a
256x32 SRAM indexed by slice[7:0]. Each entry holds the tag slice[15:8],
the output, the slot and the arrival mask. A valid flip-flop and a used
flip-flop belong to each index. Valid is set while the slice is open, and used is set when an entry
is written and cleared by core reset and at the end of BIST, because the
SRAM itself is never cleared and holds zeros after BIST. The entry keeps
no summed payload length, because the descriptors hold the length of each
fragment and nothing reads a sum.

The SRAM returns read data in the second cycle after the request, so a
head is decided two cycles after its read and written back in the next
cycle. A decision takes the entry from the youngest older decision or
release for the same index still in flight, in place of the SRAM word, so
the single-port SRAM is never read stale. The decision follows the table
in the Interface specification, section Slice assembly. A head meets a
released slice only when used is set, valid is clear and the tag matches,
which tells a released slice from an entry that was never written.

A release from an output clears valid only if the stored tag matches the
released slice. A release and a head of that slice in one cycle apply the
release first, and the head is dropped. A head that finds no free slot on
any output stays at the front of its FIFO and is tried again, and the
round-robin goes on to other inputs.

The scheduler keeps one state for each input.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - IDLE
     - no fragment in progress, including while the head is in the
       assigner pipeline
   * - OPEN
     - fragment has an output, a slot and a word offset, data and tail words
       are forwarded
   * - DISCARD
     - data and tail words are popped and dropped up to and including the
       tail

A join is accepted only if the slot is accepting and no timeout of that
slot fires in the same cycle, otherwise the input goes to DISCARD. An open
of a new slot is always accepted. A timeout sends every input whose open
fragment targets the slot to DISCARD, an assignment to that slot in the
same cycle included. A head decided between the timeout and the arrival of
the release at the slice table still finds the slice valid, so it is
counted as a join in the assigner and refused by the scheduler. Its
fragment is sent as missing, as a late one would be, but IN_LATE does not
count it. This undercount is accepted.

Each output stores slot s in bank s[0] at address {0, s[1], fragment[1:0],
offset[3:0]}. Fragment I of a slice is therefore written at its own region
of 16 words whatever the arrival order, and the crossbar never holds an
input back for ordering. The scheduler's order check is that a word is
granted only once its fragment has a slot, only in FIFO order, and only
one word per output and per input each cycle. A seventeenth data word
cannot occur in a valid fragment and is discarded if it does. With N = 4
each output uses half the words of its two banks (addresses 0 to 127), and
the upper half stays idle.

A slice is complete when its four tails are in. At a timeout, every
fragment without its tail is marked missing and the output asks the
assigner to release the slice. A tail taken from the FIFO in the cycle of
its slot's timeout or in the cycle before loses to the timeout. The
crossbar drops a word whose slot times out in the cycle it is passed on,
and the output unit drops a registered tail that meets the timeout in the
next cycle. A slot is freed only when its drain and the hold after it have
ended, no write to it is in flight and its release has been accepted, so a
late word can never land in the next slice of that slot.

The drain takes one slice at a time, the oldest by assignment order among
the complete and timed-out slots, and only while the credit count is above
zero. It decrements the count at the start. For fragments 0 to 3 in turn it
writes an egress head and the fragment's data words into the egress FIFO.
A missing fragment gets an egress head with source 0xFF, length 0 and the
invert flag, and no data words. When the last word is written the slot
enters the hold described in `Drained-slot hold`_, and it is freed, and
OUT_SLICES and OUT_TIMEOUTS count, when the hold ends. The next drain can
start at once. A write and a drain read that meet on one bank go in that
order, the read one cycle late, so writes never stall.

When link_reset is high the FIFOs are empty and held. The scheduler closes
every OPEN fragment with a cut tail, one write per output per cycle, whose
stored length is eight bytes per data word written (capped by the output
at the header length). Inputs in DISCARD return to IDLE. The assigner takes
no new head, and abandons without popping them the heads in its pipeline
that have not yet been decided, so these are counted in neither
IN_FRAGMENTS nor IN_LATE and are lost with the FIFO contents. A head decided
in the cycle before link_reset rose has already written the slice table and
is committed as usual. It is counted in IN_FRAGMENTS (and in IN_LATE if it
was late) although the reset may have emptied its FIFO, which is then not
popped, and the scheduler closes its fragment with a cut tail.

The output units see the link reset as the credit reset, with the credit
count at zero until the first cycle after it. The drain in progress stops,
and its slot returns to COMPLETE or TIMED_OUT, as does every slot still in
its hold. The assignment order is not touched, so these slices keep their
places in the oldest-first order. Once the count is reloaded each is
drained again whole, from fragment 0, and takes one credit. The egress
serializer drops data words until it sees a head, so no fragment leaves in
part. A receiver may therefore see a slice again after a link reset, also
one whose last nibble had already left the pins before the reset.

A drain cut by rst_core_n or BIST is lost with its slice, because the
datapath reset clears the descriptors. The receiving card returns a credit
only for a slice whose first nibble reached it, so the output gives back
the credit of every drained slice that had not begun at the pins. The head
of fragment 0 carries a first flag (bit 33 of the egress word), and the
egress serializer toggles begun_toggle once that head's first nibble has
been driven for a whole clk_link cycle. The toggle is cleared by rst_link_n
only, through link_credit_rst_n, and reaches the output unit through a
two-stage synchronizer in the credit domain. There a two-bit count of
unbegun slices rises at each drain start and falls at each toggle. In the
first cycle after the datapath reset ends, the count is added to the credit
count and cleared. At most two slices are unbegun at once, because the
drain after them cannot finish its writes into the four-entry egress FIFO
before the first of them has begun.


Descriptors and sizing
======================

Each output keeps N descriptors (slots) in flip-flops. The package
parameter SLOTS is N, SLOT_BITS follows from it, and every unit is written
for any N from 4 to 8. N is 4. The first estimate of about 30,000 logic
cells, made for N = 8, was too low. The trial synthesis built the design
with N = 4, 6 and 8 and scan flip-flops mapped, every value exceeded the
estimate (38,248, 43,004 and 47,401), and N = 4 was chosen as the nearest.
The planned size is now the measured one. The synthesized netlist of the
current RTL (faf1b8f) has 38,375 logic cells at N = 4, 10,117 of them flip-flops, and
`Size by unit`_ gives them unit by unit.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Descriptor field
     - Bits
     - Use
   * - slice number
     - 16
     - header of every fragment sent, release
   * - source, for each fragment
     - 4 x 8
     - header sent
   * - length, for each fragment
     - 4 x 8
     - header length until the tail, then the stored length. Header sent,
       bytes read from the banks, cap on a cut tail.
   * - tail seen, error, for each fragment
     - 4 x 2
     - completion, missing fragment, invert flag
   * - state (FREE, OPEN, COMPLETE, TIMED_OUT, DRAINING, SENDING)
     - 3
     - assignment, drain choice, hold
   * - age
     - 16
     - units of 16 core cycles while open, against the 16-bit TIMEOUT.
       Core cycles while held after the drain.
   * - timed out, release pending
     - 2
     - missing fragments at the drain, release handshake
   * - total
     - 109
     -

A missing fragment is not stored. The drain derives it from the timed-out
flag and a clear tail-seen bit. The assignment order is kept for each
output as one bit for each pair of slots, N(N - 1)/2 = 6 bits, set when the
lower slot of the pair was opened first.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Item
     - At N = 4
     - Source
   * - descriptor flip-flops, 4 x 4 x 109
     - 1,744
     - RTL
   * - assignment order flip-flops, 4 x 6
     - 24
     - RTL
   * - FIFO storage and read registers, 4 x 9 x 66 + 4 x 5 x 66
     - 3,696
     - RTL
   * - valid and used flip-flops
     - 512
     - RTL
   * - all flip-flops
     - 10,117
     - synthesized netlist of sign-00 (faf1b8f RTL)
   * - logic cells, without pads, macros, buffers, delay cells and tie cells
     - 38,375
     - synthesized netlist of sign-00 (faf1b8f RTL)
   * - all cells, with 80 pads, 9 macros, 9,310 buffers and delay cells and
       2 tie cells
     - 47,776
     - synthesized netlist of sign-00 (faf1b8f RTL)
   * - standard-cell area with scan flip-flops
     - 0.846 mm2
     - trial synthesis
   * - SRAM area, 8 x 784.48 x 118.78 + 416.64 x 118.78 um
     - 794,933 um2
     - macro abstracts
   * - core side at 52% utilization
     - about 1,776 um
     - estimate from the trial synthesis
   * - die side
     - about 2,534 um
     - estimate from the trial synthesis

Cells and macros together take 1.64 mm2, which at 52% needs a core of
3.16 mm2, or 1,776 um square. The bank column needs less, four pairs of
357.6 um with 20 um of halo between them (1,490 um) plus the 150 um
clearance and a halo, 1,650 um. Between the core and the die edge lie the
power ring with its offset and clearance (58.5 um), the pad cells
(180 um), the bond pads (70 um) and the seal-ring offset (70 um), 378.5 um
on each side, so the die comes to about 2,534 um. The pad ring alone needs
2,261 um (20 pads of 80 um, each with a 1 um filler beside it, and 320 um
at each end for the corner), so the core sets the die. The floorplan script
derives the die this way from the synthesized netlist, and the figure is
fixed at RTL freeze (see `RTL freeze`_). The current netlist
has 927 more flip-flops than the trial (9,190), mostly the FIFO read
registers, the output units' write input registers and the BIST compare
registers. In the trial, each added descriptor per output cost about 480
flip-flops and 2,300 logic cells. The trial synthesis record counts its 62
delay cells and 2 tie cells as logic cells, so by the count used here the
trial at N = 4 had 38,184.

Size by unit
------------

The table gives the synthesized netlist of the current RTL unit by unit. A
flip-flop, clock gate, delay cell, clock multiplexer, macro or pad belongs
to the unit that its instance name gives (or its output net, for a
flip-flop that synthesis renamed), and every other cell belongs to the unit
of the nearest of these that its output reaches through other cells, the
unit with the most pins at that depth winning and the earlier row of the
table breaking a tie.

Logic between two units therefore counts with the unit that registers its
result. The crossbar has no registers of its own, so its multiplexers count
with the output units whose write registers (store_data) they feed, and the
drain's word multiplexer counts with the egress FIFO that stores its
output. The buffers column holds the 40 egress delay cells and the buffers
that synthesis inserted, which the floorplan removes before repair adds its
own, so they stand apart from the logic cells. Logic cells leave out pads,
macros, buffers, delay cells and tie cells, as the sign-off size check
does, and include the flip-flops.

The table is generated by ``scripts/unit_size.py --estimate 30000 --rst``
from the synthesized netlist of the signing run sign-00 (``1_2_yosys.v``,
RTL of faf1b8f, which registers the assigner's select one-hot). The
signing run sign-01 synthesized the same RTL to a netlist with the same
SHA-256, so the table is also that of sign-01.
``make unit-size`` prints it for the netlist of the current flow, and the
script fails if a cell reaches no named cell or if the rows do not add up
to the netlist. ``tests/cases/unit_size_truncated.py`` writes a copy of a
netlist cut short, on which it fails (``--close`` ends the copy at a whole
statement, so that only the cones are broken).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14 14

   * - Unit
     - Cells
     - Flip-flops
     - Buffers
     - Logic cells
     - Estimate share
     - Difference
   * - ingress 0
     - 1,472
     - 205
     - 309
     - 1,163
     - 608
     - 555
   * - ingress 1
     - 1,427
     - 205
     - 314
     - 1,113
     - 608
     - 505
   * - ingress 2
     - 1,399
     - 205
     - 298
     - 1,101
     - 608
     - 493
   * - ingress 3
     - 1,403
     - 205
     - 302
     - 1,101
     - 608
     - 493
   * - input FIFOs
     - 7,168
     - 2,541
     - 658
     - 6,509
     - 7,535
     - -1,026
   * - assigner
     - 4,527
     - 795
     - 856
     - 3,669
     - 2,357
     - 1,312
   * - scheduler
     - 795
     - 69
     - 186
     - 609
     - 205
     - 404
   * - output units
     - 16,477
     - 3,317
     - 3,408
     - 13,061
     - 9,836
     - 3,225
   * - egress FIFOs and serializers
     - 8,898
     - 1,849
     - 2,113
     - 6,785
     - 5,483
     - 1,302
   * - MBIST
     - 956
     - 108
     - 153
     - 803
     - 320
     - 483
   * - SPI and status
     - 3,121
     - 597
     - 709
     - 2,412
     - 1,770
     - 642
   * - clock and reset
     - 35
     - 21
     - 2
     - 33
     - 62
     - -29
   * - pads
     - 98
     - 0
     - 2
     - 16
     - 0
     - 16
   * - rest
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 47,776
     - 10,117
     - 9,310
     - 38,375
     - 30,000
     - 8,375

The first estimate was never split by unit, so the last two columns share
its 30,000 cells out over the units in proportion to their flip-flops and
give each unit's logic cells beyond that share. The flip-flops came out
close to the estimate (10,117 at N = 4 against about 9,500 to 10,000
planned at N = 8), so the 8,375 cells above it are logic between the
registers, 2.8 cells for each flip-flop where the estimate allowed about 2.
Because the estimate was made for N = 8, comparing it with the netlist at
N = 4 understates the difference. The counts below are logic cells of the
route-06 netlist (RTL 1104429, before the one-hot select), without the
flip-flops themselves, by the register that the logic reaches (``--detail``
of the script); they were not taken again on the sign-00 netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Difference
     - Where the logic is
   * - output units
     - 3,177
     - fragment length fields, 1,813 cells (capture, compare with the header
       length, cap on a cut tail). Crossbar multiplexers, 1,422. Age
       counters, 965, and the timeout compare in front of timeout_slot, 730.
       Header multiplexers of the drain (length and source over 16
       fragments), 1,059.
   * - egress FIFOs and serializers
     - 1,325
     - read multiplexers, 1,524. Drain word multiplexer into the FIFO
       storage, 1,185. Serializer shift register, 988, and CRC, 317.
   * - assigner
     - 1,297
     - set and clear of the 256 valid and 256 used flags, 969, and their
       256-way reads in the decide stage, 796. Choice of the next head or
       release among four inputs and four outputs, 432.
   * - ingress, each
     - 492 to 534
     - FIFO word assembly, 318 on input 3. Sequence check (expected and
       successor numbers), 179. Header capture, 72, and CRC, 63.
   * - SPI and status
     - 610
     - 24 counters of 16 bits, 877, and the register read multiplexer, 567
   * - MBIST
     - 482
     - byte-group compares of the nine macros, 480
   * - scheduler
     - 389
     - grant, input state and word count logic, 525 in all, without the
       crossbar
   * - input FIFOs
     - -1,006
     - the 2,112 storage flip-flops have clock gates and no logic of their
       own. The 8-to-1 read multiplexers take 3,524.
   * - clock and reset, pads
     - -13
     - synchronizers, clock multiplexers and the test-mode logic in front of
       the output pads

Two kinds of logic make up most of the difference. The wide multiplexers
(crossbar, FIFO reads, the drain's header and word selection and the flag
reads) come to about 9,500 cells, and the arithmetic on the descriptors'
lengths and ages to about 3,500. The input FIFOs show the other side,
because storage behind clock gates needs almost no logic. The 9,369
buffers and delay cells come on top of the logic cells.

Throughput
==========

A maximum fragment is 8 header nibbles, 256 payload nibbles and 4 CRC
nibbles, 268 link cycles. With two idle cycles an ingress link sends one
every 270 cycles, so four links bring one slice every 270 cycles, and
spread over four outputs each output receives one slice every 1,080
ingress cycles (10.8 us). An egress sends a slice as four fragments with
one idle cycle each, 4 x 269 = 1,076 cycles. The margin of 4 cycles in
1,080 (0.37%) is far above the 200 ppm by which two link oscillators,
each within 100 ppm, can differ, and the rest drains a backlog.

The core is not a limit. An output takes 68 writes per slice (64 data
words and four tails) in 1,458 core cycles, and drains 68 words (four heads
and 64 data words) in about 1,453, against one word per cycle on each
path. An input gives 18 words per 364 core cycles. A bank conflict delays a drain read by one
cycle, and the egress FIFO, which empties one data word every 16 link
cycles, hides it.


Drained-slot hold
=================

When the drain writes the last word of a slice into the egress FIFO, the
end of the slice is still in the FIFO and the serializer. A link reset in
that time clears them, so the slot is held, in state SENDING, until the
slice has surely left, and a link reset during the hold sends it again
(see `Slice assembly`_). The longest tail is four FIFO words (64 nibbles),
the word in the serializer (16), the CRC (4), the idle cycle (1) and the
FIFO's pointer synchronizer (3), 88 link cycles. With clk_link 100 ppm slow
that is 119 core cycles, and rst_link_n needs 3 more to reach the output
units, 122 in all. The hold is 128 core cycles (948 ns), counted by the age
field until its bit 7 is set.

The hold ends between about 0.07 and 0.8 us after the last nibble of the
slice leaves the pins, depending on how much of the slice was still queued.
The next drain on the output is not delayed by it. At full rate, though,
the output holds a third descriptor for up to 948 ns at each slice
boundary (the held slice, the one draining and the one being assembled).


Credit pause budget
===================

At full rate an output holds two slices, one being drained, which takes
10.76 us of every 10.8, and one being assembled, and for 948 ns after each
drain also the held one. The other N - 2 descriptors are free. When credits
pause, the output keeps receiving one slice every 10.8 us and can hold N - 2
of them, less the time the last drained slot is still held, so a pause of
up to (N - 2) x 10.8 us - 0.95 us is absorbed, about 20.6 us at N = 4,
counted from the first nibble of the slice that takes the output's last
credit. The
figure holds for any set of outputs pausing together, because each output
absorbs its own share. When only some outputs pause, their available
credit goes to zero or below, and the assigner sends new slices to the
others, which gives a longer budget.

After the pause the backlog drains at 4 link cycles per slice interval.
One slice of backlog (1,076 cycles) therefore needs 269 intervals, about
2.9 ms, and a full backlog of N - 2 = 2 slices about 5.8 ms. Skew between
the links also holds descriptors, about one more slice for every 10.8 us
of skew, and reduces the budget by that much.


Timeout bounds
==============

A slot opens at the first head of its slice, and the last tail arrives one
fragment time (2.68 us) after the last link's head. The timeout must
therefore exceed the largest skew between the links plus 2.68 us, plus the
age step of 16 core cycles (0.12 us) and the few cycles of the FIFOs and
assigner.

A link that stops sending leaves every slice incomplete, and every slice
waits for its timeout. Let S be the time from one slice head to the next on
a link: one fragment time plus the idle cycles between fragments, 2.7 us at
full length. Each output then receives a slice every 4 x S, and each slice
holds its slot for the timeout T, then its drain and its hold. The drain of
three fragments and one missing one takes under 3 x S plus 13 link cycles,
and the hold ends at most 0.8 us after the last nibble (`Drained-slot
hold`_), 3 x S + 0.9 us in all. Slots in use per output are
(T + 3 x S + 0.9 us) / (4 x S), which must stay at or below N, so
T <= (4 x N - 3) x S - 0.9 us. At full length (3 x 269 + 13 = 820 link
cycles of drain, 8.2 us, and 9.0 us with the hold) this is 10.8 N - 9.0 us,
34.2 us at N = 4; for slices of 8-byte fragments with two idle cycles after
each (S = 30 link cycles) it is 3.0 us at N = 4 and 7.8 us at N = 8. The
bound has some margin, since the hold of a short slice often ends sooner.
The reset value, 256 x 16 x 7.407 ns = 30.3 us, meets it at full length and
leaves room for a skew of about 27 us; with shorter fragments TIMEOUT must
be set lower, to the bound for their S.


Credit latency
==============

A credit edge at the pad passes the pad buffer and a short route to the
first synchronizer stage, which sits beside the pad, in under 1 ns. The
first stage takes the new level on the first rising edge of clk_core after
it arrives, up to one period later, or on the edge after that if the first
sample is metastable and resolves to the old level. The second stage, the
edge detector's reference and pulse registers and the counter follow on
consecutive edges. The count therefore holds the credit no more than five
periods plus the pad delay after the pad edge, about 38 ns against the
44.4 ns (6 cycles) allowed. After rst_link_n the detector holds off for
three cycles, until its reference has the pad level, so the level at the
release never counts. credit_available, which only steers
the assigner's preference, follows one cycle later.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 52

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - south pad
     - 7.407 ns
     - assigner, scheduler, crossbar, output units, credit synchronizers,
       status, MBIST
   * - in0_clk to in3_clk
     - each ingress link
     - 10 ns
     - ingress unit I and the write side of its FIFO
   * - clk_link
     - west pad
     - 10 ns
     - egress serializers and the read side of their FIFOs
   * - eg0_clk to eg3_clk
     - generated at the output ports from clk_link
     - 10 ns
     - forwarded egress clocks
   * - spi_sclk
     - west pad
     - 100 ns
     - SPI slave and configuration registers

All clocks are asynchronous to each other. No other clock is created in any
mode. The test multiplexers and clock gates pass these clocks, and the SPI
output launches on the falling edge of spi_sclk itself. Configuration and
status cross between spi_sclk and clk_core only by toggle handshakes, the
data held stable in the sending domain. Every counter is kept in clk_core,
and ingress drops reach it as a 4-bit Gray count through two-stage
synchronizers, together with the ingress unit's active flag. The status
unit uses the count one register after the flag and adds one only when the
count moves to the next value of the Gray sequence while both samples of
the flag are high, so the reset of an ingress unit adds no drops, even when
it leaves a sample with only some bits cleared or clears a count of 15.

Every reset pad is released through a two-stage synchronizer in each
domain that it clears. rst_link_n and rst_spi_n clear the ingress, link and
SPI domains asynchronously. rst_core_n and every reset of the clk_core
domain assert and release on clk_core edges outside test mode. Where a reset clears
the far side of a FIFO, it enters that running domain through a
synchronizer with synchronous assertion and release and clears that side's
pointers and sequencer too. A FIFO reads as full on its write side and
empty on its read side while either side is in reset, and its storage is
never reset.

.. list-table::
   :header-rows: 1
   :widths: 20 14 34 32

   * - Reset net
     - Clock
     - Asserted by
     - Clears
   * - core_rst_n
     - clk_core
     - rst_core_n, synchronously through two stages
     - status (counters, drop synchronizers, BIST start), MBIST
   * - core_datapath_rst_n
     - clk_core
     - rst_core_n or BIST running, synchronously through two stages
     - assigner, scheduler, output units except the credit counter
   * - core_credit_rst_n
     - clk_core
     - rst_link_n, synchronously through two stages
     - credit synchronizers, edge detectors, counters and unbegun counts.
       Its inverse is link_reset.
   * - core_config_rst_n
     - clk_core
     - rst_spi_n, synchronously through two stages
     - the core copy of the configuration, the synchronizers of the
       configuration, BIST and read toggles, and the read snapshot
   * - core_fifo_rst_n
     - clk_core
     - core_datapath_rst_n or core_credit_rst_n low, registered
     - core side of every ingress and egress FIFO
   * - in_rst_n[i]
     - in_clock[i]
     - rst_link_n asynchronously, or core_datapath_rst_n synchronously
     - ingress unit and the write side of its FIFO
   * - link_rst_n
     - link_clock
     - rst_link_n asynchronously, or core_datapath_rst_n synchronously
     - egress serializers and the read side of their FIFOs
   * - link_credit_rst_n
     - link_clock
     - rst_link_n asynchronously
     - the begun toggles of the egress serializers
   * - spi_rst_n
     - spi_clock
     - rst_spi_n asynchronously, released on spi_sclk
     - SPI configuration registers

Each synchronizer releases on its second stage, or follows the raw pad
when test_mode is high. The credit path is reset only by rst_link_n,
because downstream still holds the credits that it counts, and its edge
detector loads its reference from the synchronized pad level when the reset
ends, so no credit is counted twice or lost. The configuration copy and its
toggle synchronizer are reset only by rst_spi_n, together with the SPI
registers and the toggle they watch, so the two toggles always start from
the same level. The SPI shift register and bit counter are cleared while
spi_cs_n is high and never use rst_spi_n, so the first transfer after a
reset is whole, and the configuration registers leave reset within its
first two spi_sclk edges, before any write can complete. The BIST start
toggle is handled like the configuration toggle. Its synchronizer and
reference in the core are reset only by rst_spi_n, and the core takes the
edge one stage later than it could, because rst_spi_n clears the SPI toggle
at once but reaches the core only through two stages. A start that reaches
the core during rst_core_n finds the controller in reset and is lost.

The read handshake is handled in the same way. Its synchronizer, its
acknowledge and the snapshot register in the core are reset only by
rst_spi_n, together with the SPI end, so a core reset never leaves the pair
out of step. The core acknowledges with the request level one stage after
its synchronizer and loads the snapshot in that cycle, with zero while
core_rst_n is low. At the 12th rising edge the SPI slave loads the snapshot
into its shift register only if the synchronized acknowledge has returned,
and loads zeros otherwise, so the snapshot is never taken unqualified
across the crossing. A reply that meets rst_spi_n is dropped, because
rst_spi_n clears the SPI end at once and the core end a few cycles later.
A request of an 8th rising edge at t0 is taken at the fourth clk_core edge
after t0 at the latest, five with a late first stage, and sees core_rst_n as
sampled two edges earlier. A release of rst_core_n before t0 is therefore
through its synchronizer in time, even with a late first stage, and a read
returns 0x0000 only if rst_core_n is still low at least three cycles after
t0, which the Interface specification rounds to four. On the assertion
side, the edge whose sample the snapshot sees is the second after t0, the
third with a late first stage, so a fall of rst_core_n three cycles or more
after t0 reaches the snapshot only after it is taken, and the read returns
the register value.

No register takes data from registers that another reset clears
asynchronously, except through a crossing that marks the reset. Inside
clk_core every reset asserts on a clock edge, so a register of the credit,
configuration or read domain that reads the datapath or the status unit
sees it change only as a timed path after that edge. The credit counter
reads core_datapath_rst_n as a level and takes no credit while it is low,
and the snapshot loads zero while core_rst_n is low, so neither depends on
how fast the cleared registers settle. The asynchronous clears left are
rst_link_n in the ingress and link domains and rst_spi_n in the SPI domain.
Their registers reach other domains only through the FIFO pointers and drop
counts, each used one register after its active flag, the begun toggles,
which rst_link_n clears together with the credit domain that reads them,
the configuration registers, which the core loads only on a write toggle
that lags them by two stages, and the snapshot acknowledge, which rst_spi_n
clears before a reply can be sent.

The minimum length of every reset is 100 ns, ten cycles of the 10 ns link
clocks, which are the slowest clocks a reset must clear. The longest
sequence inside a reset is the core flush reaching a link domain, two to
three clk_core cycles through the core synchronizer and two to three link
cycles through the next, then the far side of the FIFO learning of it
through its own synchronizer, two to three more, about 80 ns in all. The
egress outputs are 0 once the flush has passed the first two synchronizers,
within 3 x 7.407 + 3 x 10 = 52.2 ns of the assertion, plus about 9 ns of
input pad, reset nets, delay line and output pad at the slow corner
(estimate), 65 ns in the Interface specification. The unbegun credits are
given back only when the datapath reset ends. By then every egress has been
in reset since at most 52.2 ns after the assertion, and a begun toggle from
before has passed its synchronizer three clk_core cycles later, 74.4 ns in
all, inside the 100 ns minimum. In the core, rst_link_n needs three cycles to pass its
synchronizer and four more for the scheduler to close the cut fragments of
four inputs on one output, 52 ns. rst_spi_n needs three core cycles for
the copy. spi_sclk need not run, because the SPI registers are asserted
asynchronously. The effects of each reset at the ports are given in the
Interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 26 36

   * - Mode
     - test_mode
     - Scan enable
     - Clocks
     - Purpose
   * - func
     - 0
     - 0
     - as above
     - normal operation
   * - mbist
     - 0
     - 0
     - as above, BIST on clk_core
     - memory test started over SPI
   * - shift
     - 1
     - 1
     - every domain from the clk_core pad at 40 ns
     - scan load and unload
   * - capture
     - 1
     - 0
     - every domain from the clk_core pad at 40 ns
     - stuck-at capture


BIST entry and exit
===================

A write of BIST_CONTROL crosses to the status unit as a toggle, which
starts the MBIST controller if it is idle. While it runs, bist_running
holds core_datapath_rst_n low, which resets the assigner, scheduler and
output units and, through the same synchronized path as rst_core_n, both
sides of every FIFO, the ingress units and the egress serializers. The
functional selects of all macros are therefore low before the controller
raises A_BIST_EN. The wrapper keeps A_MEN and A_BIST_MEN low for one cycle
before and after every change of A_BIST_EN, as the macro requires, and an
assertion on every wrapper checks it.

The controller runs March C- on all nine macros at once over one bus:
write 0 upward, read 0 and write 1 upward, read 1 and write 0 upward, read
0 and write 1 downward, read 1 and write 0 downward, read 0. That is ten
accesses per address, 2,560 per macro, about 19 us at one access per
cycle. Each macro's pass bit is set at the start and cleared by the first
mismatch. The compare sits beside each macro in byte groups (eight on a
bank, four on the slice table), each macro with its own registered copy of
the expected value, because a single pattern register fanning out to all
576 compare bits missed the period. A read reaches the pass bits three
cycles after it is issued, so the controller waits one cycle after the
march before it sets done. BIST_STATUS shows the pass bits only while done
is set and reads them as 0 during a run.

At the end the controller lowers A_BIST_EN with the same idle cycles and
drops bist_running. The datapath leaves reset as it does after rst_core_n.
The valid and used flip-flops and the descriptors are clear, and each FIFO
takes traffic only after both of its sides have left reset, so no stale
word from before BIST is sent. Counters, the configuration and the credit
path are not touched, because they do not use core_datapath_rst_n.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 14 26

   * - Memory
     - Macro
     - Count
     - User
     - Notes
   * - slice table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - assigner
     - valid and used bits in flip-flops, so the SRAM is never cleared
   * - output banks
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - output unit, two each
     - slot-interleaved

Each macro sits behind a wrapper that puts nothing into the functional
path. BIST drives the macro's own BIST ports, with A_BIST_CLK on the same
clock net as A_CLK. A_DLY is tied high and the bit masks are all ones. The
read data is registered at the macro pins with no logic before the
register, and that register serves both the datapath and the march. A
request made in cycle t is taken at the end of t, and its read data is in
the register during cycle t + 2.

The slow-corner clock-to-output of the macros is 5.15 to 5.4 ns of the
7.407 ns period. The hold requirement on A_DIN and A_BM is about 1 ns at
the slow corner, against a register clock-to-output of about 0.44 ns. The
macro clock pins therefore hang on a branch of the tree about 0.7 ns ahead
of the registers around them. That costs nothing on the write side, where
setup is negative, and adds the same to the read slack (see `Timing
budgets`_).


Floorplan and clock structure
=============================

Data flows from the west and south edges to the east and north edges. The
eight bank macros (784.48 by 118.78 um) form one column of four pairs in
the east of the core, output 0 at the south. In each pair the lower macro is
mirrored about the x axis so that its pins face up, and the upper one is
unrotated with its pins facing down, so both face a common channel of about
120 um that holds the bank read and write registers and the drain logic of
that output. A pair is therefore about 358 um tall, and with the 10 um
halos between pairs the column is about 1,490 um. The column stands about 150 um clear of the east
and north core edges, and that L-shaped band holds the egress FIFOs,
serializers and credit synchronizers beside their pads.

The macros block Metal1 to Metal4, so only horizontal Metal5 crosses them
and vertical routes pass west of the column or through the north band. The
ingress units sit beside their pads on the west and south. The assigner
with the slice-table macro, the scheduler and the crossbar sit in the
centre of the western region near the channel mouths, with the descriptor
arrays between the crossbar and the mouths. SPI and MBIST sit near the
west and south pads. Placement blockages keep unrelated logic out of the
channels. Spare groups of about 2% of the instances are placed after global
placement, at least three in every channel and no more than 260 um apart,
with a grid over the rest of the core, so that no point of the core, the
macros included, is more than 200 um from one. The physical derivation is
in the Floorplan document.

clk_core enters on the south and feeds a balanced tree over the whole core,
with the macro clock pins on an early branch. Each ingress clock feeds a
local tree beside its pads. clk_link enters on the west and runs as a trunk
along the north band to the four egress groups, and each forwarded clock
leaves from the same tree leaf that clocks its data registers, so that the
skew between data and clock at the pins stays inside the egress window.
In each domain a clock multiplexer selects the clk_core pad in test mode.


Power grid and IR budget
========================

The core ring is on TopMetal1 and TopMetal2 and is fed from the five VDD
and five VSS pads. The mesh uses horizontal TopMetal2 and vertical
TopMetal1 straps, with Metal5 straps crossing the vertical Metal4 supply
pins of the SRAMs (VDD!, VDDARRAY! and VSS!). Metal1 follows the rows.
Decap cells fill the free row space before detailed routing, and plain fill
cells the rest.

The static drop limit is 2% per rail at 1.25 times the higher of two
powers. Both figures below are estimates, taken from the macros' Liberty
and the planned cell count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Power
     - At 1.25 times
     - Current at 1.2 V
   * - full-rate workload
     - about 27 mW
     - 34 mW
     - 28 mA
   * - all nine macros under BIST
     - about 85 mW, 65 mW in the SRAMs
     - 106 mW
     - 88 mA

BIST draws about three times the workload, so it sets the grid. The
sign-off power workload is the bench's BIST run held to 1.6% (2% divided by
1.25, about 19 mV), and the project's own script checks the full-rate
workload at 1.25 times against 2%. Three quarters of the BIST current, about
66 mA at 1.25 times, enters the SRAM column, so the east and north ring and
the Metal5 straps over the macros are sized for about 70 mA. Each of the
five VDD pads carries about 18 mA.


Timing budgets
==============

Setup uncertainty is 3% of each period (0.222 ns on clk_core, 0.3 ns on the
link clocks, 3 ns on spi_sclk) and hold uncertainty 50 ps. On-chip
variation is 5% early and late.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget and derivation
   * - SRAM clock to read register
     - 7.407 - 0.222 uncertainty - 0.27 derate (5% of 5.4) - about 0.2
       setup - 5.4 access leaves about 1.3 ns, and about 2.0 ns with the
       macro clock 0.7 ns early (estimate)
   * - register to SRAM write pins, hold at slow
     - about 1 ns required against 0.44 ns clock-to-output, met by the 0.7
       ns early macro clock instead of over a thousand delay cells
   * - scheduler request to grant
     - one cycle, grant registered, crossbar multiplexer in the next cycle
   * - ingress pad to capture register
     - 10 - 4.5 input delay - 0.3 uncertainty = 5.2 ns, about 5 ns after
       derates
   * - egress data against forwarded clock at the pins
     - 10 - 6.5 output delay - 0.3 uncertainty = 3.2 ns late and 0.05 ns
       early, checked at the slow and fast corners
   * - credit pad to count
     - 6 core cycles (see `Credit latency`_)
   * - SPI
     - 40 ns input and output delay, so each direction has 10 ns of the
       50 ns half period inside the chip
   * - crossings and asynchronous inputs
     - set_max_delay of at most one core period, which bounds the skew
       between Gray pointer bits and the credit latency
   * - margin before fill and antenna repair
     - 0.1 ns setup and 0.05 ns hold on the ECO's extraction, rechecked
       after them by the fill-timing check of the Own checks document,
       which extracts the final database with the fill of the final GDS on
       a grounded net and times every mode at the slow and fast corners

The egress window needs a fixed delay in front of the data and strobe pads.
The output pad rises more slowly than it falls (1.065 against 0.815 ns at
1 pF), so without the delay the data would change about 0.18 ns before the
forwarded clock edge at the fast corner, where the window asks for 0.05 ns
after it. A delay of about 0.6 ns at the fast corner (1.4 ns at the slow)
on the data and strobe puts the slow-corner skew at 2.3 to 2.7 ns of the
3.2 ns allowed (estimate until the routed design is timed).


Test modes and scan
===================

test_mode high selects the clk_core pad in every clock domain through the
test multiplexers and bypasses the reset synchronizers, so the reset pads
drive every flip-flop directly. The scan enable is spi_mosi gated by
test_mode, and it opens every clock gate. Scan uses 16 chains, stitched by
the flow by cell location after global placement. Chain K takes its input
from in(K/4)_data[K mod 4] and drives eg(K/4)_data[K mod 4] through the
scan-out multiplexers in the top module, which the RTL carries with the
scan-out nets tied low. The 10,117 flip-flops of the sign-00 netlist give
chains of 631 to 633, 25.3 us per load at 25 MHz. Where a chain passes
between clock domains, 21 lockup latches in all hold the launched value
against the skew of the two trees. The spi_miso register, the only
falling-edge flip-flop, stands first on its chain. Every IHP scan flip-flop
has a reset, which the area figures above count. The chain order, the
lockup rule and the scan checks are in the Test modes and scan document.


Protocol model
==============

Slice assembly and its ordering are the main job of the chip, so the
protocol is model-checked in Murphi before the assigner and output RTL are
written. Two models cover it. One models
the messages (head, data, tail, drain, credit, timeout and link reset) at
the smallest size at which requests collide, and treats a message that a
state does not expect as an error. The other models the assigner's
read-modify-write pipeline cycle by cycle, with its forwarding. Both check
that a slot holds one slice, that each fragment lands in its own region,
that slices leave in order with fragments in input order, and that with
credits returned nothing deadlocks. The models, what they leave out, and
their findings are in the Protocol model document.


RTL freeze
==========

The RTL is frozen at commit 1104429, whose last change drives spi_miso from
the 30 mA pad. From there on an RTL change needs a reason from a report, a
review finding or a failing test, and the commit that makes it names that
reason.

The die is fixed with the RTL. The floorplan of the frozen netlist holds
929,802 um2 of standard cells, tie cells included, and 794,933 um2 of
macros. At 52% these need a core of 1,821 um square, and with the 378.5 um
margin on each side the die is set to 2,580 um (``DIE_SIDE_UM`` in the flow
configuration). The core is then 1,822.6 by 1,822.0 um and the starting
utilization 51.9%. The floorplan script's own estimate, which leaves the
tie cells out, reads 50.9% for the same netlist.

