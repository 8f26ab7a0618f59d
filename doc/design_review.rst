============================
Daphnite-EBR design review
============================

The plan was reviewed against the requirements by readers who had no part
in it. Each finding below was shown with a concrete case worked through the
plan, and the plan was fixed before design work went on. Findings DR-15 to
DR-20 came from a further reading of the plan. DR-21 was found by the bench
after the RTL was written and is listed because its fix changed the
interface. All findings are serious unless marked moderate, and no
requirement was eased.

The last column gives what covers each finding now. A bench run is named
by its plusargs, a check of the sign-off command by its name, one of the
project's own checks by its make target, and a flow run by its record.
Every bench run passes on the RTL and, in the gatesim check, on the
synthesized and final netlists (sign-04). The sign-off figures are from
the signing run sign-04, whose verdict is SIGNOFF PASS, unless a row names
sign-01 or sign-02, earlier signing runs on the same netlist; the own
checks ran in the same run on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Four full-rate links bring a slice to each output every 4 x 270 =
       1,080 link cycles, and an output needed exactly 1,080 to send it.
       One idle cycle, a clk_link 100 ppm slow, or a short credit pause
       left a backlog that never cleared, and fragments were dropped while
       other outputs had credit.
     - serious
     - One idle cycle on egress against two on ingress (1,076 against
       1,080 cycles), no further idle while a slice and credit are ready,
       outputs with available credit preferred, and a stated pause budget
       of N - 2 slices.
     - +test=workload, full rate with 128-byte fragments and the ingress
       clocks 100 ppm faster than clk_link after a backlog of two slices per
       output, every slice delivered whole with one idle cycle between
       slices (100.00% of offered bytes, the bench_throughput_pct goal of
       sign-04). +test=credit, a pause of (N - 2) x 10.8 us on output 1
       and then one of N - 2 slice times of 64-byte fragments on all four
       outputs, both with no drop, and a pause without end whose drops are
       counted.
   * - DR-02
     - The SPI reset released only on spi_sclk edges, which come only
       inside a transfer, so the first two command bits after every
       rst_spi_n were lost and the first write landed in the wrong
       register.
     - serious
     - Shift register and bit counter cleared by spi_cs_n high and not by
       rst_spi_n. The configuration registers leave reset within the first
       two edges.
     - +test=reset_spi, rst_spi_n during traffic and a write of
       CREDIT_INIT01 in the first transfer after it, which reads back.
   * - DR-03
     - Configuration crossed into clk_core bit by bit. Rewriting TIMEOUT
       from 0x0100 to 0x00FF could be seen as 0x0000 for one cycle and time
       out every open slice.
     - serious
     - The core keeps its own copy, loaded whole on a synchronized write
       toggle.
     - +test=spi, eight rewrites of TIMEOUT (0x00FF, 0x0100, 0x007E,
       0x0081) and of CONTROL during 20 full-rate slices, with no slice
       timed out. Sign-off crossings check, in which the configuration copy
       is a qualified crossing (sign-04).
   * - DR-04
     - With 4 credits on output 0 and 2 on the others, most-credit mode
       sent every new slice to output 0 until its descriptors were full,
       while the others idled.
     - moderate
     - Rank by available credit, the credit count less the slices assigned
       and not yet drained.
     - +test=assign, initial credits 4, 2, 2, 2 in most-credit mode with
       28 full-rate slices. Each output carries one of the first eight and
       at least four of the 28, and IN_DROPS stays at 0.
   * - DR-05
     - A 16-bit counter in a link domain stepping from 0x00FF to 0x0100
       could be read as 0x01FF.
     - moderate
     - Every counter in clk_core, ingress drops sent as a Gray-coded count,
       and one snapshot per read behind four turnaround bits.
     - +test=spi, counter reads during traffic checked against the model.
       +test=mixed counts IN_FRAGMENTS past 0x0100 and checks every counter
       at its end, but no run reads a counter as it steps from 0x00FF to
       0x0100, so nothing covers the failing case itself.
   * - DR-06
     - A core reset alone broke credit accounting. Clearing the count lost
       the credits downstream still held, loading a fixed value counted too
       many, and a stale edge-detector reference counted a credit that was
       never returned.
     - serious
     - Credit counts cleared only by rst_link_n, and the edge detector's
       reference loaded from the synchronized pad level.
     - +test=reset_core, rst_core_n a quarter into a fragment with
       credits unconsumed and every credit pad at 1, and credits returned
       while it is held, after which the credit counts match the model. The
       credit check of every run finds no downstream buffer overflow.
   * - DR-07
     - A reset on one side of a crossing left the other side running.
       rst_core_n emptied the egress FIFO while the serializer kept its
       frame, so the next slice finished the old frame with a valid CRC.
       rst_link_n let the core read a stale head and open a phantom slice,
       and the drain wrote into a FIFO held in reset.
     - serious
     - A reset from another domain enters a running domain synchronously
       and clears that side's sequencer. A FIFO reads full and empty while
       either side is in reset. A cut frame ends with the strobe dropped.
     - +test=reset_core and +test=reset_link, each reset in mid-fragment
       with the release on the first nibble of a fragment. +test=sweep,
       each reset alone and all three together, eight times each at
       offsets 11.3 ns apart.
   * - DR-08
     - A fragment arriving after its slice had timed out found no entry
       and opened a second slice of that number, which timed out in turn
       and took link time on its output for a slice that carried nothing
       new.
     - serious
     - A head for a released slice is dropped and counted. Each link's
       slice numbers are checked for steps of one. The timeout is bounded
       by the link skew and by (4 N - 3) S - 0.9 us, S the slice interval
       on a link (10.8 N - 9.0 us at full length).
     - +test=errors, link skew beyond the timeout for four slices, a lost
       fragment, a duplicated fragment, a late fragment and a slice number
       with bit 15 flipped. The delivery check of every run fails a slice
       that leaves twice, so a phantom slice cannot pass.
   * - DR-09
     - BIST entry checked for idle once while traffic kept arriving. A head
       taken in the accept cycle read the slice table as A_BIST_EN rose,
       against the macro's rule, and fragments buffered during BIST lost
       their heads and blocked their inputs.
     - serious
     - BIST holds the datapath as a core reset does. A_MEN and A_BIST_MEN
       are low for one cycle on each side of a change of A_BIST_EN.
     - +test=bist, BIST started a quarter into a fragment during traffic,
       then traffic from slice 0x0000 with no stuck input. The assertions
       bist_enable_rise_idle and bist_enable_fall_idle on both macro
       wrappers check the idle cycles in every bench run on the RTL. The
       pins cannot show them and the netlists carry no assertions, so the
       gate runs do not check them.
   * - DR-10
     - The output pad rises more slowly than it falls (1.065 against
       0.815 ns at 1 pF), so egress data left about 0.18 ns before the
       forwarded clock at the fast corner, where 0.05 ns after it is
       required.
     - serious
     - Fixed delay of about 0.6 ns fast (1.4 ns slow) on egress data and
       strobe. Window checked at both corners, 2.3 to 2.7 ns of 3.2 ns at
       slow.
     - Sign-off slack check, func mode, egress ports against their
       forwarded clocks at the slow and fast corners on the extracted
       layout. Met on 21 of 21 endpoints in sign-04, with a shorter
       second delay stage on four lines: worst setup +0.028 ns
       (eg3_data[3], slow corner), worst output hold +0.183 ns (eg2_frame,
       fast corner). eg3_frame missed by 0.099 ns in sign-01 and
       eg2_data[1] by 0.088 ns in sign-02.
   * - DR-11
     - The IR limit was checked on the lower power. BIST draws about 85 mW
       against about 27 mW at full rate, so 1.6% at the workload would be
       about 5% at 1.25 times BIST, with the current in the SRAM column.
     - serious
     - Sign-off's power workload is the BIST run held to 1.6%, and the
       project's script checks the full-rate workload at 1.25 times.
     - Sign-off power and ir checks on the +test=bist workload, 0.31%
       against 1.6% at 122.46 mW (sign-04). The own check make
       ir-workload takes the switching activity of the bench's
       +test=workload run on the final netlist at 1.25 times against 2% per
       rail and gives 1.08% on VDD and 0.73% on VSS at 68.09 mW (sign-04).
   * - DR-12
     - The centres of the macro channels were 219 um from the nearest row
       outside them, beyond the 200 um reach of a spare cell group.
     - serious
     - At least three spare groups in every channel, at most 260 um apart,
       and the distance measured over the whole core, macros included.
     - flow/spares.tcl places the groups after global placement. The own
       check make spare-distance fails on a core point over 200 um from a
       group, a channel with fewer than three groups or groups over 260 um
       apart. In sign-04 it gives 170.2 um, at least 10 groups per channel
       and 163.3 um.
   * - DR-13
     - Hold on A_DIN and A_BM is about 1 ns at the slow corner against a
       register clock-to-output of about 0.44 ns, over about 1,160 pins, so
       repair would have added over a thousand delay cells.
     - moderate
     - Macro clock pins on an early branch about 0.7 ns ahead of their
       registers, which also raises the read slack to about 2 ns.
     - Sign-off slack check, hold in the func and mbist modes at the slow
       and fast corners, the macro pins included, met in sign-04 (worst
       hold +0.097 ns over all modes). The clock report of make clocks
       gives the SRAM clock lead over the read registers, 0.531 to 0.802 ns
       in sign-04, eight of nine inside the 0.7 +/- 0.15 ns of the target
       and the slot table 0.019 ns under it (0.508 to 0.788 ns in
       sign-01, 0.613 to 0.956 ns in sign-05 and 0.623 to 0.945 ns in
       sign-06 with the sg13g2_buf_8 tree).
       cts-00 records the early branch.
   * - DR-14
     - 9,500 scan flip-flops take about 0.6 mm2, so a 1,750 um core at 52%
       left 9.5 um2 for each other cell.
     - moderate
     - Die derived from a scan-mapped trial synthesis (about 2,450 to
       2,540 um for the cell estimate) and fixed at RTL freeze.
     - trial-synthesis, at N = 4, 6 and 8 (2,534 um at N = 4). The die is
       fixed at 2,580 um, and the sign-off goals check holds it to
       6,656,400 um2 (sign-04). make check-floorplan, in make ci, keeps
       the placed utilization within 5 points of 52%, and the own check
       make utilization holds the floorplan to 52% within 1 point (51.93%
       in sign-04). The sign-off size check counts 38,375 logic cells
       (sign-04).
   * - DR-15
     - A maximum-length fragment whose head was accepted just before its
       slice timed out kept arriving afterwards. Its later words were
       written into the slot after the slot had been freed and given to
       the next slice.
     - serious
     - At the timeout a fragment without its tail is missing, and its input
       discards the remaining words up to and including the tail. A slot is
       freed only when no write to it is in flight and its release has been
       accepted. The scheduler discards a join to a slot that is not
       accepting.
     - +test=errors, a 128-byte fragment whose header ends about 100 ns
       before the timeout, with the slot reused 1.1 us later. The message
       model of make model (rule PM-7), which runs outside CI and has no
       run record. Its results are in the Protocol model document, section
       Results.
   * - DR-16
     - One bit error in a slice number (0x0164 received as 0x8164) broke a
       healthy slice. The head found the open entry of 0x0164 at index
       0x64 and overwrote it with tag 0x81, so the other fragments of
       0x0164 no longer matched.
     - serious
     - The ingress sequence check drops a fragment that is neither the
       expected number nor the previous number plus one. The assigner drops
       and counts any head that meets a valid entry with another tag.
     - +test=errors, after a core reset 0x0164 received as 0x8164 on link
       2, then 0x8167 and 0x8168, so that the head of 0x8168 passes the
       sequence check and meets the open entry of 0x0168. 0x0164 and
       0x0168 each leave once with fragment 2 missing.
   * - DR-17
     - rst_core_n or rst_spi_n alone reset only one end of the
       configuration toggle, so after two writes the toggle was back at its
       old level as seen by the core and the copy stopped loading.
     - serious
     - The core copy and its toggle synchronizer are cleared only by
       rst_spi_n, synchronized into clk_core. The BIST start toggle follows
       the same rule, and so do the read handshake and its snapshot, which
       load zero while core_rst_n is low.
     - +test=reset_core, six reads of ID each released around its 8th
       rising edge at both levels of the read toggle, four writes then
       rst_core_n alone and
       rst_link_n, and two writes then rst_spi_n alone, each read back and
       seen in effect. +test=reset_spi, two writes, a second rst_spi_n and
       a rst_link_n that loads the reset credits.
   * - DR-18
     - Credits returned while rst_core_n was held were lost, because the
       credit synchronizer and edge detector were in core reset.
     - serious
     - The credit synchronizer, edge detector and counter run through
       rst_core_n and BIST and are reset only by rst_link_n, synchronized
       into clk_core.
     - +test=reset_core, a credit returned during rst_core_n to output 0
       at zero credit, after which CREDIT reads 1 and the next slice, which
       round-robin order places on output 0, is delivered.
   * - DR-19
     - The slice table could not tell a released slice from one never
       opened. After BIST the SRAM holds zeros, so the first slice with
       slice[15:8] = 0 at each index matched a released entry and was
       dropped.
     - serious
     - A used flip-flop for each entry, set when its tag is written and
       cleared by core reset and at the end of BIST. A head is dropped as
       released only when used is set, valid is clear and the tag matches.
     - +test=bist, slices from 0x0000 after BIST and a late head after a
       timeout. +test=errors, late heads after a timeout. No run sends a
       head after its slice completed, because a repeated fragment fails the
       ingress sequence check before it reaches the slice table.
   * - DR-20
     - The end of BIST cleared only the core side of each FIFO, so words
       left on the link side before BIST were sent afterwards.
     - serious
     - BIST holds the datapath in reset through the same synchronized path
       as rst_core_n, so both sides of every FIFO and their sequencers are
       cleared, and traffic is taken only after both sides are clear.
     - +test=bist, BIST during traffic and again while idle after
       fragments of 1, 9, 17 and 25 bytes, which leave odd and even word
       counts in the FIFOs. Every later slice matches its prediction, so no
       stale or repeated word reaches an egress link.
   * - DR-21
     - rst_link_n asserted ten nibbles before the end of a slice lost that
       slice. Its last word was already in the egress FIFO, so its slot had
       been freed, and the reset then cleared the FIFO and the serializer
       with nothing left to send again.
     - serious
     - A drained slot is held for 128 core cycles (948 ns), which covers
       the egress FIFO, the serializer, the CRC, the idle cycle and the
       pointer synchronizer at 100 ppm. A link reset during the hold sends
       the slice again whole, and OUT_SLICES counts when the hold ends.
     - +test=reset_link, rst_link_n for 100 ns ten nibbles before the end
       of a slice on output 0, after which the slice is delivered once and
       whole.
