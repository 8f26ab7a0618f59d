===========================
Daphnite-EBR verification
===========================

The chip is verified at its pins by one self-checking testbench,
``daphnite_tb`` in ``tb/daphnite_tb.sv``, against a reference model in
``tb/daphnite_model.sv``. Both are written from the Interface specification
alone. The design stands once as ``dut``, the top module ``daphnite`` with its
pads. The testbench reads no internal signal and overrides no parameter, so
the same runs apply to the RTL and to every netlist. Only the number of
descriptors per output, N, is taken from ``daphnite_pkg::SLOTS`` to size the
credit pause budget and the batches of the mixed run.


Testbench
=========

The testbench drives every input pin, samples every output pin and keeps
the model informed of what it sent and saw. Checks that need the whole run,
such as the fate of every slice, are made once traffic has stopped and the
egress has been quiet for a few microseconds.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Function
   * - ingress drivers
     - one per link, drive a queue of fragments one nibble per cycle on the
       falling edge of inI_clk, with a programmable idle gap, hold-off and
       earliest start time.
       Idle cycles carry random data. Every fragment sent is time-stamped
       (first nibble, end of header, last nibble) and passed to the model.
   * - egress receivers
     - one per output, sample egI_frame and egI_data in the middle of each
       clk_link cycle, cut the stream into frames, parse header, payload and
       CRC, and group four frames into a slice
   * - downstream model
     - one finite slice buffer per output (``downstream_model``). It counts
       a slice from the first nibble of its first frame, returns one credit
       toggle on egI_credit a set time after the slice has been received or
       abandoned, returns none for a slice that never reached the pins, and
       flags a slice sent without credit or beyond the buffer. It can be
       paused per output.
   * - SPI master
     - mode 0 at 10 MHz, 24-edge writes and 28-edge reads, checks that
       spi_miso is 0 outside the data bits of a read
   * - scoreboard
     - ``scoreboard`` predicts the outcome of every fragment from the
       ingress rules and compares it with the egress, and counts the events
       behind each counter register
   * - fragment generator
     - ``fragment_generator`` builds fragments with a deterministic payload
       for each slice and link, source ID 0x11 times (link + 1), and
       CRC-16/CCITT-FALSE. Faults are injected on a fragment after it is
       built.

Power-on reset
--------------

Every run starts from an unknown state. The reset pads start high and fall
together 0.5 ns into the run, and spi_cs_n rises at the same time. All three
are held low for 550 ns with clk_core, clk_link and the ingress clocks
running, and spi_sclk runs five cycles of 100 ns with spi_cs_n high while
rst_spi_n is low. The pads are then released together.

The spi_sclk cycles are needed because the flops of the SPI domain are
clocked by spi_sclk alone. A two-state simulator starts every flop at 0, at
a random value or at all ones, and an asynchronous clear that is already at
its active level when the simulation starts has no edge, so a flop whose
clock does not run keeps its start value. Without these cycles the SPI
copies of the configuration start at 0 instead of their reset values. The
core copy still resets correctly, but it is reloaded from the SPI copies
while rst_core_n is held, so a later rst_core_n followed by rst_link_n
loads a credit count of 0 and stops every output. The cycles are legal on
an SPI bus because no transfer is framed while spi_cs_n is high, and the
Interface specification, section SPI port, holds the bit counter clear
then.

Two runs, spi and mixed, start from a random state
(``+verilator+rand+reset+2`` with a fixed ``+verilator+seed``), and spi
reads every register after the power-on reset. A reset synchronizer that
starts at 0 gives its flops no clearing edge, so they are cleared only by
the clock edges seen while the reset is held, and a flop behind a clock gate
needs that gate to open during the reset. Seed 10 of the spi run gives such
a start for the counters of the status block in the netlist that the mutant
check builds. The random start values depend on the design's registers, so
a register added anywhere can move them. Seed 26, used until commit_select
was added to the assigner, no longer gives that start, and the mutant check
then left the counter-gate mutant below as a survivor.

The design's assertions are switched off at the start of every run and on
again when the power-on reset is released. From a random start the
descriptor and drain state is inconsistent until the first clk_core edges
under reset, and an assertion sampled on those edges fails although nothing
is wrong.

egI_frame and egI_data are judged from 50 ns, spi_miso and all other
outputs only once the power-on reset has ended. The testbench has no
variable that is read before it is written, so the gate runs from random
starts and from all ones see the same stimulus. Credit pads change on a
falling edge of clk_core, so that no credit edge coincides with the edge
that samples it.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Clock
     - Period
     - Note
   * - clk_core
     - 7.407 ns
     - taken from ``+period_ns`` when it lies between 5 and 9 ns
   * - clk_link
     - 10.000 ns
     -
   * - in0_clk to in3_clk
     - 9.999 ns
     - 100 ppm faster than clk_link, each with its own phase
   * - spi_sclk
     - 100 ns
     - runs only inside a transfer

Checks made in every run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - outputs in reset
     - egI_frame and egI_data are 0 from 2 ns after rst_link_n falls and
       from 65 ns after rst_core_n falls until the release, outside test
       mode. egI_frame is 0
       while BIST runs.
   * - spi_miso
     - 0 whenever spi_cs_n is high and outside the data bits of a read
   * - forwarded clocks
     - every egI_clk follows clk_link outside rst_link_n
   * - unknown values
     - no egress output is X or Z after the first reset
   * - frame shape
     - every frame is 12 + 2 x length nibbles with a CRC that is correct or
       inverted, the four frames of a slice carry one slice number, come in
       input order from fragment 0 and are one idle cycle apart
   * - credit
     - no slice starts without a credit, and no downstream buffer overflows
   * - egress gap
     - a slice that was complete at the ingress more than 1 us before the
       previous slice on its output ended, while that output had credit,
       follows it after exactly one idle cycle
   * - order
     - an output sends its slices in slice order, in runs without timeouts
   * - delivery
     - every slice is delivered at most once and matches its prediction


Predicted outcome of a fragment
===============================

The model runs the sequence check of each link on every fragment sent and
decides for each fragment what the egress must show. A slice whose kept
fragments are all missing must never appear. Any other slice must appear
exactly once.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Prediction
     - Cause
     - Egress must show
   * - intact
     - passed the sequence check, no flag
     - header and payload as sent, correct CRC
   * - damaged
     - CRC error, length error or truncation
     - source as sent, length equal to the whole payload bytes sent (at most
       128, a trailing odd nibble not counted), those bytes, inverted CRC
   * - missing
     - never sent, failed the sequence check, or marked late by the test
     - source 0xFF, length 0, inverted CRC
   * - loose
     - the slice was in the chip, or started less than 100 ns after the
       release, when rst_core_n or BIST acted, or it was still arriving at
       the ingress (last nibble less than 500 ns before the assertion) when
       rst_link_n acted, or it was sent during an overload
     - intact, damaged or missing. After rst_link_n or an overload a cut
       fragment is also accepted: source as sent, a length no longer than
       the bytes sent, that prefix of the payload, inverted CRC.

A slice is counted as in the chip at a core reset if its last fragment
ended no more than 20 us before the assertion (5 us in the sweep run).

rst_link_n keeps the slices in the core. A slice whose egress frame is cut
by rst_link_n must be sent again whole, from fragment 0, on the same output
and after the release, and it must be delivered exactly once. Its cut frames
are discarded by the receiver and the downstream model is reloaded with
CREDIT_INIT, so the resent slice takes one credit of the reloaded count. A
frame that resumes a cut slice at a later fragment is an error.

A fragment marked refused had its head taken before its slice timed out. It
is predicted missing but, unlike a late fragment, is not counted in
IN_LATE.


Runs
====

Each run is selected with ``+test=NAME``. The figure ``throughput_pct`` is
the payload delivered intact over the payload offered, in percent, after
the egress has drained.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Run
     - Content
     - Finding
     - Pass criterion
   * - workload
     - all four links at full rate (128-byte fragments, two idle cycles) for
       24 slices. The outputs start at zero credit so that a backlog of two
       slices per output forms over the first eight slices, then the
       downstream model grants four credits each and returns one per slice.
     - DR-01
     - every slice intact, no IN_DROPS, at least 12 back-to-back slices with
       one idle cycle between them, ``FIGURE throughput_pct`` equal to 100
   * - credit
     - full rate with two credits per output. Output 1 is held at zero
       credit for (N - 2) x 10.8 us. All four outputs are then held for the
       same number of slice times with 64-byte fragments. Then all four are paused while 50 slices of 24-byte fragments
       arrive with TIMEOUT 0x0040, a size at which the ingress FIFO cuts a
       fragment before it drops the next ones.
     - DR-01
     - nothing lost in the first two pauses. After the third, drops are
       seen and every link obeys IN_FRAGMENTS + IN_DROPS = fragments sent,
       IN_FRAGMENTS - IN_LATE = fragments delivered, IN_ERRORS = fragments
       delivered with an inverted CRC (apart from heads refused at a
       timeout), and OUT_SLICES and OUT_TIMEOUTS match the deliveries
   * - assign
     - ASSIGN_MODE 1 with initial credits 4, 2, 2, 2 and 28 full-rate slices
     - DR-04
     - every slice intact, no IN_DROPS, each output carries one of the
       first eight slices and at least four of the 28
   * - errors
     - TIMEOUT 0x0010, short fragments. A six-nibble run, a CRC error, a
       length error and a truncated fragment, a lost fragment, a duplicate,
       a slice number with bit 15 flipped, a late fragment that arrives
       after its slice timed out while the next slice holds the same
       descriptor of output 0 (ASSIGN_MODE 1), a 128-byte fragment whose
       head arrives just before the timeout, and one link skewed beyond
       the timeout for four slices. Two slices with an odd number of payload
       nibbles: 5 bytes and an extra nibble on link 0 of the first (23
       nibbles), then 16, 1, 7 and 3 bytes each followed by one nibble. After
       a core reset, slices 0x0162 to 0x016A with a bit error and a
       renumbered link 2.
     - DR-08, DR-15, DR-16
     - every prediction met, the phantom slice number never appears, every
       timed-out slice leaves no earlier than 16 x (TIMEOUT - 1) cycles
       after its first head, round-robin order from output 0, all 24
       counters equal to the model, credits back at 4
   * - reset_core
     - six reads of ID, each inside its own rst_core_n, released 1 ns, 0.3
       and 2 clk_core cycles before the 8th rising edge, then 6, 4 and 7.3
       cycles after it. Consecutive reads alternate the level of the read
       toggle, so each range sees both. Then rst_core_n a quarter into a
       fragment with credits unconsumed and every credit pad at 1. Credits are returned while it is held, a read
       handshake crosses it and the release falls on the first nibble of a
       fragment. Then a configuration write during a held rst_core_n,
       rst_core_n at 100 ns while idle with a read in its first cycle, four
       configuration writes followed by rst_core_n alone and rst_link_n, two
       writes followed by rst_spi_n alone, and a credit returned during
       rst_core_n to an output at zero credit.
     - DR-06, DR-07, DR-17, DR-18
     - the reads released before the 8th edge return 0xDA01 and the others
       0x0000, the read that crosses the reset returns 0x0000, the credit
       counts include the edges seen during the reset, CONTROL, TIMEOUT and the
       core copy of CREDIT_INIT survive, counters read 0 and then match the
       model, slices sent after the release are intact
   * - reset_link
     - TIMEOUT 0x0020 and 16 slices of 20-byte fragments started together
       on all links 3 us apart, each with a 120 ns rst_link_n asserted 170
       to 230 ns after the first strobe in steps of 4 ns, so that it meets
       the heads before, during and after their slice-table decisions.
       IN_FRAGMENTS of one link is read in each step, in turn, 500 ns after
       the strobes. Then rst_link_n in mid-fragment with every output idle,
       then in mid-slice on every output with the release on the first
       nibble of a fragment, then at 100 ns ten nibbles before the end of a
       slice on output 0
     - DR-07
     - in the sweep, each fragment leaves cut or missing, and a slice
       appears only with a cut fragment. IN_FRAGMENTS of a link rises by the
       number of its cut fragments over every four steps, and IN_FRAGMENTS
       and IN_ERRORS each rise by that number over the sweep. The slice open
       at the mid-fragment reset leaves with every fragment cut to a
       multiple of 8 bytes, every slice cut at the egress is sent again
       whole and once, in slice order, IN_FRAGMENTS - IN_LATE equals the
       fragments delivered, OUT_SLICES equals the slices delivered, credits
       equal CREDIT_INIT at the end
   * - reset_spi
     - rst_spi_n during traffic, a write in the first transfer after the
       release, two writes then a second rst_spi_n and a rst_link_n, and a
       write and a read while rst_spi_n is held
     - DR-02
     - the first write reads back, configuration returns to reset values,
       CREDIT reads 4 after the second reset, the held write is not taken,
       spi_miso stays 0, traffic is untouched
   * - sweep
     - each reset alone and all three together, eight times each at 100 ns,
       asserted at offsets stepping by 11.3 ns from the start of a fragment
       so that the assertion visits every phase of the link and core clocks
       and every stage of the crossings
     - DR-07
     - every slice complete before a link reset or sent 100 ns after a
       release is delivered intact, no stuck input, credits and TIMEOUT as
       expected at the end
   * - spi
     - random start, every register including the 24 counters and the four
       CREDIT registers at its reset value, the register map, then eight
       rewrites of TIMEOUT
       (0x00FF, 0x0100, 0x007E, 0x0081) and CONTROL with counter reads, all
       during 20 full-rate slices
     - DR-03, DR-05
     - no slice times out, every slice intact, each counter read lies
       between the events certainly counted at the 8th edge and those
       possibly counted by the 13th
   * - bist
     - BIST started a quarter into a fragment during traffic, then slices
       from 0x0000 with a late head after a timeout, then fragments of 1, 9,
       17 and 25 bytes, a second BIST while idle, and traffic of mixed
       lengths. clk_core runs at 7.407 ns throughout, so this run is the
       power workload.
     - DR-09, DR-19, DR-20
     - BIST_STATUS reads exactly 0x8000 at every poll while running and
       0x41FF within 100 us, counters and configuration survive, no
       descriptor in use, new slices intact and in round-robin order from
       output 0, IN_LATE and OUT_TIMEOUTS equal to the model
   * - latency
     - zero credit on every output, ASSIGN_MODE 1, one slice parked on each
       output, then one credit on one output at a time, at eight phases of
       clk_core. Then CREDIT_INIT 1 on every output and a slice parked on
       each behind one slice held downstream. Each output gets one credit
       edge on the first falling edge of clk_core after a set lead before
       rst_core_n (200, 85, 55 and 28 ns) and, in a second round, before the
       24th rising edge of the write that starts BIST (200, 35, 10 and
       -12 ns), so that the drain is cut in mid-frame, before its first
       nibble, or before it starts.
     - credit path
     - no frame before the credit, the frame starts within the bound below,
       only the credited output sends. After each cut, CREDIT[o] equals the
       free buffers of the downstream model, and one new slice leaves on
       every output within 10 us without a link reset.
   * - mixed
     - random start. TIMEOUT 0x0040 with 4 x N slices of 8-byte fragments
       sent back to back, so that all are open at once and output o takes
       them into its N descriptors in turn, with the fragments of link 3
       (then, in a second batch, link 0) sent after every timeout. Then, at zero credit and for each link j, 4 x N
       - 1 complete slices and slice k without fragment j fill every
       descriptor, the other links send the heads of k + 1, which wait, and
       fragment j of k follows 80 cycles later. Then 272 slices with random
       lengths of 1 to 16 bytes and random source IDs, each fragment started
       up to one fragment time after its place and one link of every slice
       2.5 fragment times later, while one output at a time pauses for 1 to
       5 us. Last, test mode with every reset held.
     - descriptors, head order, slice table
     - every timed-out slice leaves once with the late fragment missing, N
       of each batch on every output, no descriptor in use after a batch.
       Slice k leaves whole in all four rounds. The random slices cover
       every slice-table index, every prediction is met, all 24 counters
       equal the model, credits are back at 4. In test mode every egI_clk is
       high a quarter period after a rising edge of clk_core and low a
       quarter period after a falling one.

The credit-to-frame bound is 10 clk_core cycles and 5.5 link cycles
(129.1 ns). It adds the 6 cycles of the credit path from the Interface
specification, section Credits, 4 cycles for the drain to pick the slice and
write its head word, three link cycles through the egress FIFO pointer
synchronizer, two for the serializer registers and half a cycle for the
mid-cycle sample.

Review cases
============

Each finding DR-15 to DR-20 has a directed check that fails on the fault it
targets.

.. list-table::
   :header-rows: 1
   :widths: 10 12 44 34

   * - Finding
     - Run
     - Stimulus
     - Check
   * - DR-15
     - errors
     - one-byte fragments 0 to 2 of slice B and a 128-byte fragment 3 whose
       header ends about 100 ns before the earliest timeout. Slice B + 1
       opens on output 0 (ASSIGN_MODE 1) 1.1 us after the timeout, while
       the words of B's fragment 3 still arrive, and its own fragment 3
       follows them on link 3.
     - B leaves with fragment 3 missing and B + 1 intact with correct CRCs,
       after B. The head of B's fragment 3 is counted in IN_FRAGMENTS and
       not in IN_LATE, and all counters match the model.
   * - DR-16
     - errors
     - after a core reset, 0x0164 sent as 0x8164 on link 2. Then link 2
       sends 0x8167 and 0x8168 with CRCs for those numbers, so that 0x8168
       passes the sequence check as previous plus one and its head meets the
       open entry of 0x0168.
     - 0x0164 and 0x0168 are each delivered once with fragment 2 missing,
       no slice with bit 15 set appears, IN_DROPS[2] counts the sequence
       failures and IN_LATE[2] the head of 0x8168
   * - DR-17
     - reset_core
     - four writes (CONTROL 1, TIMEOUT 0x0020, both CREDIT_INIT), then
       rst_core_n alone, then rst_link_n. Then two writes and rst_spi_n
       alone, then rst_core_n and rst_link_n.
     - after rst_core_n three spaced slices leave on one output and a slice
       with fragment 3 held back times out within the bounds for 0x0020,
       and rst_link_n loads the written credits. After rst_spi_n the
       registers read their reset values, spaced slices rotate over the
       outputs and the credits load 4.
   * - DR-18
     - reset_core
     - output 0 with one credit sends a slice that the downstream model
       holds. The credit is returned while rst_core_n is held.
     - CREDIT[0] reads 1 after the release, and the next slice, which
       round-robin order places on output 0, is delivered
   * - DR-19
     - bist
     - after BIST, slices 0x0000 to 0x000B, then 0x000C with its link 2
       fragment held 3 us beyond the timeout
     - every slice from 0x0000 intact, 0x000C with fragment 2 missing, and
       IN_LATE[2] counts the late head
   * - DR-20
     - bist
     - BIST during traffic, and again while idle after a slice whose four
       fragments leave odd and even word counts in the FIFOs
     - every slice after each BIST matches its prediction, so no stale or
       repeated word reaches an egress link

The pause budget of (N - 2) x 10.8 us is counted from the moment the model
has seen every credit of the output used, which is stricter than counting
from the last credit returned.


Not covered
===========

The following are not checked by the testbench.

* The rule that no SRAM is accessed in the cycle around a change of
  A_BIST_EN (DR-09) is not visible at the pins.
* Egress hold and setup at the pins, IR drop, spare cells, SRAM hold and die
  size (DR-10 to DR-14) belong to sign-off timing, power and layout.
* Test mode is entered only at the end of the mixed run, with every reset
  held, to check the forwarded clocks. The scan chains are not exercised.
* A BIST start written while a run is in progress, and rst_core_n during a
  run, are not applied.
* Credit count saturation at 255, counter wrap, and the carry from 0x00FF to
  0x0100 named in DR-05 are not reached, because counts stay below 300.
* Header lengths of 0 or above 128, and payloads above 128 bytes, are not
  sent, so the cap on stored bytes is not reached.
* The cases of the Interface specification, section Concurrent requests,
  that need two events in one clk_core cycle (tail and timeout, join and
  timeout, head and release) are reached only by chance.
* No ingress clock is stopped.
* The link reset sweep of the reset_link run places a miscount of
  IN_FRAGMENTS within four steps, not at one step, and checks IN_LATE only
  through the accounting at the end of the run.
* Whether slice B + 1 in the DR-15 case really reuses the slot of B cannot
  be seen at the pins. The case relies on output 0 being otherwise empty.
* The core copy of the configuration loads from the SPI registers only on
  its synchronized write toggle and during rst_spi_n. A copy taken while a
  write changes the SPI registers cannot show a mix of old and new bits in
  a zero-delay simulation, so that hazard is left to the crossing check.

Apart from the credit cases of the latency run, rst_core_n and BIST are
asserted at least 500 ns after the last slice completed. In those cases a
drain is cut on purpose. The downstream model returns a credit for a cut
slice only if it sampled the slice's first nibble, so CREDIT[o] agrees with
the model only if the chip gives back the credit of a drain cut before the
pins.


Mutants out of reach
====================

The mutant check of ``signoff/daphnite.toml`` on the RTL of runs/rtl-01.rst
leaves the five mutants below as survivors, 26 of 30 caught over all
modules and 19 of 20 in control logic. None of them has been proved
equivalent by the tool.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Reason
     - Covered by
   * - ``u_mbist.pass`` never reset
     - BIST_STATUS shows the pass bits only while done is set. Done is set
       only at the end of a run, and every run starts by setting all pass
       bits, while every reset that clears pass also clears done. A pass
       value from before a reset is therefore never read.
     - proof mbist_pass
   * - ``u_core_reset.stage1`` never reset
     - outside test mode the flop's reset input is held high and it samples
       rst_core_n, and in test mode core_rst_n follows the pad, so the lost
       reset changes nothing while test_mode is held. When rst_core_n falls
       in test mode and test_mode falls again before the next clk_core edge,
       the mutant's first stage still holds the 1 of the last edge, and its
       core_rst_n is high for one clk_core cycle with rst_core_n low. The
       testbench enters test mode once, with every reset held.
     - observable, not covered by a test. Proof core_reset_stage1 limits
       the difference to that cycle.
   * - ``u_scheduler.target_slot`` never reset
     - an input loads it from the assignment when it leaves IDLE, and every
       use (the cut and data writes, the slot timeout) is taken only while
       the input is OPEN or DISCARD. write_slot differs only while
       write_valid is low, and the output unit loads it into its store
       register only with write_valid (or in test mode) and uses that
       register only with store_valid.
     - proof target_slot
   * - ``u_status.g_counter[0].u_gate.test_enable`` stuck at 0
     - with scan enable low the gate's test enable is high only while
       core_rst_n is low, when the counter is held clear by its own reset,
       so only a two-state start in which core_rst_n never falls shows the
       mutant. With scan enable high (test_mode and spi_mosi high) and
       rst_core_n released, the RTL's counter 0 counts every clk_core edge
       and the mutant's only its heads, and a read of IN_FRAGMENTS[0] after
       test mode tells them apart. The Interface specification gives no
       counter value for that case, and in the netlist the counter's flops
       shift their scan chain instead.
     - proof counter_gate for scan enable low. Observable in test mode with
       scan enable high, not covered by a test.
   * - SRAM A_REN stuck at 1
     - the macro then writes through to its output during a write. The
       output unit uses the read register only in the cycle after its own
       read, and a read is never issued to a bank that is written in the
       same cycle, so the written-through word is never used. During BIST
       the march drives A_BIST_REN instead.
     - proof bank_read

The egress skip of a non-head word while idle, stuck off, was a survivor of
earlier draws and is covered by proof egress_skip for the skip itself. That
no frame is cut outside a reset is argued from the rates and is not proved.

Proofs
------

The proofs in ``formal/`` are run by ``make formal`` with SymbiYosys
(smtbmc with yices), one ``.sby`` file for each. Each is a k-induction proof
(``mode prove``), and the target fails when any proof fails or ends
undecided. ``make formal-cases`` runs each proof by bounded search from reset
on a copy of the RTL patched with the bug the proof rules out, from
``tests/cases/formal_*.patch``, and fails unless every case gives a
counterexample. Assertions named ``h_`` are induction strengthenings and are
left out of the cases, so that each counterexample is one of the claims.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Proof
     - Claim
     - Case
   * - mbist_pass
     - every march accepted by mbist sets all pass bits in the next cycle,
       and done is never set unless a march has been accepted since the
       last reset
     - the start no longer sets the pass bits, fails in step 2
   * - core_reset
     - with its data input tied high, a reset_synchronizer whose first
       stage is never reset gives q equal to the unit's, except in the one
       cycle before the unit releases q, in which it is already high
     - the second stage kept through the reset, fails in step 1
   * - bank_read
     - in output_unit, every data word pushed to the egress FIFO comes from
       a read of its own bank two cycles before, with that bank not written
       in that cycle
     - the read no longer waits for a write to its bank, fails in step 21
   * - egress_skip
     - in egress, a word other than a head is skipped only after an
       underrun has cut a frame since the last reset, given a FIFO that
       holds each head followed by its data words
     - the payload length halved, fails in step 22
   * - core_reset_stage1
     - u_core_reset with its first stage never reset gives the same
       core_rst_n while test_mode is held, and outside test mode differs
       only in the clk_core cycle after one in which rst_core_n was low in
       test mode, where the mutant's is high
     - test mode no longer bypasses the stages, fails in step 7
   * - target_slot
     - the scheduler with target_slot never reset gives the same outputs
       after reset, and the same write_slot whenever write_valid is set
     - a join no longer loads target_slot, fails in step 3
   * - counter_gate
     - with scan enable low, the status unit with the test enable of its
       first counter gate tied low gives the same outputs from reset
     - the counters cleared through their gated clocks only, fails in step 8

Every proof assumes reset in its first step, except core_reset_stage1,
which holds rst_core_n low over the first two clk_core edges because
outside test mode the pad reaches the stages only through their data
input. The macros are black boxes, the clock gate cell is modelled as a
latch and an AND gate and the delay cell as a buffer. The RTL's own
assertions in the units are left out of the proofs, and target_slot reads
the scheduler with them ignored, because read_slang does not take their
sequence operators. The three mutant proofs compare the unit with a copy
to which the proof script applies the mutation (a reset input held
inactive or a port tied low). mbist_pass, core_reset, egress_skip and
target_slot treat their asynchronous resets as synchronous. bank_read,
core_reset_stage1 and counter_gate run with multiclock and clk_core as a
free input, so that the clock gates act and a reset can act between two
clock edges.
