egress-00: delay-line placement on the egress outputs
======================================================

Database: ``4_cts.odb`` of the signing run sign-01 (38a99fe), the tree
stage's output, timed at the slow corner with placement estimates and
``func.sdc`` alone, so that the egress outputs are timed against their
forwarded clocks (``runs/egress-00.tcl``). The probe moves the first cell
of every egress delay line that stands over 100 um from its second to the
second's place and legalizes.

sign-01 missed eg3_frame by 0.099 ns at the slow corner. Its path passes
the register, the two sg13g2_dlygate4sd3_1 of the frame delay line and the
pad, and the first delay cell, placed beside the register, drove the
526 um wire to the second, beside the pad (103 fF, 1.15 ns). Five of the
20 lines were split like that:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Delay line
     - First to second stage (um)
   * - output 0, data 2
     - 153.5
   * - output 1, data 1
     - 394.2
   * - output 2, frame
     - 127.9
   * - output 3, data 2
     - 747.4
   * - output 3, frame
     - 526.1

The others stand 4 to 26 um apart. Output setup slack before and after
(ns; egress 0 to 2 unchanged where not listed)::

                   before    after
   eg3_frame       -0.05     +0.26
   eg3_data[2]     -0.09     +0.30
   eg2_frame       +0.32     +0.42
   eg1_data[1]     +0.19     +0.39
   eg0_data[2]     +0.23     +0.31
   eg0_data[0]     -0.04     -0.04
   eg2_data[0]     -0.05     -0.05
   eg2_data[1]      0.00      0.00

Output hold stays above +1.3 ns on every port (the moved lines lose 0.08 to 0.33 ns of it). The small misses of egress
0 and 2 at this stage were met in sign-01's sign-off after the ECO. Moving
every first stage, near or not, made those three 0.01 to 0.02 ns worse,
so only lines over 100 um apart move. The edit is in
``flow/eco_edits.tcl`` (``egress_delay_placement``), called by
``flow/cts_test.tcl`` before global routing; no run has routed it yet.
