inc-00: a route of the changed nets only, over the read-back wires
==================================================================

Database: ``5_eco_close.odb`` of route-06 (RTL 1104429), read in a fresh
OpenROAD session at four threads. Two cells of the open signoff-04 items
were resized (``_36440_`` sg13g2_nand2_2 to nand2_4, ``_36517_``
sg13g2_inv_1 to inv_4) with ``replace_cell``, legalized as the ECO does,
and the wires of their nets destroyed. ``detailed_route`` then ran with
the flow's settings and ``-droute_end_iter 8``, once with the decap put
back into the free rows as the earlier ECO did and once without. A third
run also unrouted every net on an SRAM pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Variant
     - Nets unrouted
     - Violations after pass 0
     - after pass 1
   * - decap put back
     - 2
     - 1,264
     - stopped in pass 1
   * - no decap put back
     - 2
     - 1,264
     - 1,233
   * - SRAM nets unrouted too
     - 2,322
     - 2,383
     - stopped in pass 1

Each pass swept the whole die in about 11 minutes at four threads, and the
count barely fell from the first pass to the second. A two-net change over
the read-back wires therefore costs more than the full route, which ends
clean, and the runs were stopped. The router's violation report is written
only at the end of a run, so the kinds of violation were not read. The ECO
keeps a full detailed route in each round (``flow/eco_test.tcl``), with the
stored guides on every net whose cells did not change, and the number of
changed cells is kept down by moving the test-mode edits and hold repair
ahead of routing (``flow/cts_test.tcl``).
