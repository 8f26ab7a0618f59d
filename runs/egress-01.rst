egress-01: a shorter delay stage on the egress lines with logic behind them
============================================================================

Database: ``4_cts.odb`` of the signing run sign-02 (4beb2c8), the tree
stage's output, timed with placement estimates and ``func.sdc`` alone, so
that the egress outputs are timed against their forwarded clocks, once at
the slow corner for setup and once at the fast corner for hold
(``runs/egress-01.tcl``, one run per corner).

sign-02 missed eg2_data[1] by 0.088 ns at the slow corner. Its path, read
from sign-off's setup report, passes the register, the two
sg13g2_dlygate4sd3_1 of its delay line, an sg13g2_nor2b_1 and an
sg13g2_buf_2, the scan-out multiplexer and the pad. The probe lists each
data output whose scan-out multiplexer's functional input is not driven by
its delay line::

   gated line: eg0_data[0], functional input from place16493 (sg13g2_buf_2)
   gated line: eg2_data[0], functional input from place16494 (sg13g2_buf_2)
   gated line: eg2_data[1], functional input from place16495 (sg13g2_buf_2)
   gated line: eg2_data[2], functional input from place16492 (sg13g2_buf_2)

and then swaps the second delay stage of those four lines, first to
sg13g2_dlygate4sd2_1 and then to sg13g2_dlygate4sd1_1. Output slack (ns):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16 16

   * - Output
     - setup, sd3 (as built)
     - setup, sd2
     - setup, sd1
     - hold, sd3 (as built)
     - hold, sd2
     - hold, sd1
   * - eg0_data[0]
     - -0.04
     - +0.26
     - +0.35
     - +0.41
     - +0.29
     - +0.26
   * - eg2_data[0]
     - -0.05
     - +0.25
     - +0.34
     - +0.38
     - +0.27
     - +0.23
   * - eg2_data[1]
     - 0.00
     - +0.31
     - +0.39
     - +0.36
     - +0.25
     - +0.21
   * - eg2_data[2]
     - +0.10
     - +0.41
     - +0.49
     - +0.33
     - +0.21
     - +0.18

Setup is at the slow corner and hold at the fast corner. The other sixteen
egress outputs do not change; the worst of them are eg3_data[3] at +0.09
ns setup and the frames at +0.22 to +0.24 ns hold. In sign-02 the final
layout read 0.09 ns worse than this stage for eg2_data[1]'s setup and
0.04 ns better for its hold.

sg13g2_dlygate4sd2_1 is taken: it moves the four lines' setup above
+0.25 ns and leaves their hold at +0.21 ns or more, next to the frames'
+0.22 ns (eg2_data[2] at +0.21 ns becomes the worst egress hold), where
sd1 would give away another 0.03 to 0.04 ns of hold for setup that is not
needed. The edit is in ``flow/eco_edits.tcl``
(``egress_gated_lines``), called by ``flow/cts_test.tcl`` after the
delay-line placement; run by itself on the same database it swapped the
same four lines and gave the same setup figures. No run has routed it yet.
