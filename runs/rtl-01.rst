rtl-01: five RTL repairs and their tests
========================================

Five faults of the released RTL were mended together, each at its cause,
and the testbench gained a test for each of the first four. Every test was
run on the RTL before the mend, where it fails, and on the mended RTL,
where the bench passes. The mends change the netlist, so they go into one
new layout with the fill timing check (runs/README.rst names the run).

Odd number of payload nibbles
-----------------------------

The ingress unit rounded the last partial data word up to whole bytes, so a
lone nibble was stored as a byte with a zero nibble added, and a lone nibble
after whole words wrote a data word of its own. A partial word now holds
``position / 2`` whole bytes, rounded down, and a single nibble writes no
word (rtl/ingress.sv). The errors run sends 5 bytes and an extra nibble on
link 0, then 16, 1, 7 and 3 bytes, each with one extra nibble. Before the
mend::

  FAIL 84797.1 ns: output 3 slice 11f3 fragment 0: expected 5 stored bytes with inverted CRC, got slice 11f3 source 11 length 6 crc CRC_INVERTED
  FAIL 84797.1 ns: output 0 slice 11f4 fragment 0: expected 16 stored bytes with inverted CRC, got ... length 17

and likewise 2, 8 and 4 bytes for the others.

SPI read across a core-reset release
------------------------------------

The SPI slave judges a read acknowledged by level, and rst_core_n cleared
only the core end of the handshake. After a core reset with the toggle at
1, the next read was taken as acknowledged before its request reached the
core, and returned the cleared snapshot. The read handshake and the
snapshot are now reset with the SPI end, by rst_spi_n only, the request is
taken one stage after its synchronizer, and the snapshot loads zero while
core_rst_n is low (rtl/status.sv). A reply that meets rst_spi_n is dropped
(rtl/spi_slave.sv). The reset_core run reads ID six times, each inside its
own rst_core_n, released 1 ns, 0.3 and 2 clk_core cycles before the 8th
rising edge and 6, 4 and 7.3 cycles after it, at both levels of the toggle.
Before the mend::

  FAIL 12150.5 ns: read of ID with rst_core_n released 1.0 ns before its 8th rising edge (read toggle 1 before it) returned 0000, expected da01
  FAIL 21750.5 ns: ... released 44.4 ns after ... (read toggle 0 before it) returned da01, expected 0000

with the reads at the other level of the toggle correct.

Head caught by a link reset
---------------------------

The assigner checked link_reset only at the decision. A head decided in the
cycle before link_reset rose was committed to its slice a cycle later,
while its pop and its IN_FRAGMENTS count needed the FIFO, which the reset
had emptied. Such a head is now taken: it is counted at the commit whatever
the FIFO holds, and the scheduler closes its fragment as cut, as before
(rtl/assigner.sv). The Interface specification, sections Resets and
Concurrent requests, says so. The reset_link run asserts rst_link_n 170 to
230 ns after the strobes of 20-byte fragments on all links, in 16 steps of
4 ns. Before the mend::

  FAIL 74497.1 ns: IN_FRAGMENTS[1] rose by 2 over the link resets 178 to 190 ns after the strobes, which left 3 cut fragments of link 1
  FAIL 74497.1 ns: IN_FRAGMENTS[1] reads 5 after the sweep, 7 cut fragments delivered

IN_ERRORS matched in every step.

Credits of drains cut by a core reset or BIST
---------------------------------------------

The credit was taken at the start of a drain, and a core reset or BIST that
cut the drain cleared it without giving the credit back, so each such cut
left the count one below the receiving card's free buffers until
rst_link_n. The Interface specification, section Credits, now states that
a card returns a credit for every slice whose first nibble reached it and
none for another. The egress serializer toggles begun_toggle once the first
nibble of fragment 0 has been driven for a whole clk_link cycle, the output
unit counts started slices that have not begun, and gives their credits
back when the datapath reset ends (rtl/egress.sv, rtl/output_unit.sv). The
latency run parks a slice on each output at CREDIT_INIT 1 and cuts the
drains with rst_core_n, and then with BIST, 200, 85, 55 and 28 ns (BIST:
200, 35, 10 and -12 ns) after a credit edge. Before the mend::

  FAIL 68017.1 ns: after drains cut by rst_core_n: CREDIT[1] reads 0 credits and 0 slots, model 1 credits and 0 slots
  FAIL 84687.1 ns: after rst_core_n: slice 1202 did not leave within 10 us
  FAIL 141237.1 ns: after BIST: slice 120e did not leave within 10 us

The mid-frame points passed before the mend as well.

Core reset assertion
--------------------

rst_core_n cleared core_rst_n and core_datapath_rst_n at once, at any phase
of clk_core, while the credit counters and the read snapshot, in other reset
domains, take data from registers that these nets clear. Both nets now
assert, as they release, on clk_core through their two stages outside test
mode (rtl/clock_reset.sv), the credit counter masks the drain start with
the datapath reset level, and the snapshot loads zero while core_rst_n is
low. The same review of every reset found the ingress drop count, which
rst_link_n and the core flush clear at once, read by the status unit
through a plain synchronizer. It now crosses with the ingress unit's active
flag and is used one register after it (rtl/ingress.sv, rtl/status.sv).
The egress outputs now go to 0 within 65 ns of the assertion instead of
40 ns. The Design specification, section Clocks, resets and modes, gives
the derivation and the list of the crossings that remain. None of this
shows in a zero-delay simulation, and no gate-level simulation with timing
checks was run, so it rests on that derivation.

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``signoff run --only design,bench``
     - before (1d02d2e)
     - after
   * - runs passing
     - 12 of 12, without the new tests
     - 12 of 12
   * - rtl_simulation_s
     - 32.9 (one thread)
     - 36.3 with the new tests on the RTL before the mends (one thread),
       37.3 on the mended RTL (three threads beside a 14-thread flow run)
   * - simulated time, errors / reset_core / reset_link / latency
     - 257 / 266 / 203 / 52 us
     - 258 / 285 / 279 / 147 us

The four-state check (scripts/four_state.py) passes on the synthesized
netlist of the mended RTL: ``four_state: PASS egI_clk, egI_frame, egI_data
and spi_miso known from 50 ns to 3 us``.
