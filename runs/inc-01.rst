inc-01: why a route of the changed nets did not converge
=========================================================

Database: ``5_route_base.odb`` of the signing run sign-00 (49cdc5f),
routed by the flow to zero violations, read in fresh OpenROAD sessions at
three threads with the ECO's views and layer settings (``eco_lib.tcl``).
``detailed_route`` ran with the flow's settings and its own violation
report (``-output_drc``), which inc-00 had not read. The probe script was
run from a scratch folder and is not part of the flow.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Variant
     - Nets unrouted
     - After pass 0
     - End
   * - database as routed, fill cells kept
     - 0
     - 1,120
     - 1,120 after pass 1
   * - database as routed, 31,542 fill cells removed
     - 0
     - 1,120
     - 1,120 after pass 1
   * - non-default rule taken off the 657 clock nets that carry it
     - 0
     - 0
     - --
   * - as above, 40 signal nets' wires destroyed
     - 40
     - 50
     - 1 after pass 1, 0 after pass 2, 22 min

The 1,120 violations of the unchanged database are all Metal Spacing, 790
on Metal1 and 330 on Metal2, and 1,118 of them name a clock net: the
gated-branch nets of the output descriptors, the FIFO entries, the status
counters and the assigner flags against the VDD and VSS rails and their
neighbours' pins. The tree builder gives clock nets a non-default rule of
wider spacing; in the session that routed them the router drew them clean,
but read back from the database it judges their existing wires at the
pins by that rule, and the first passes cannot clear what it reports. Fill
cells play no part. With the rule taken off, the unchanged database is
clean in pass 0, and a route of 40 destroyed nets ends clean in three
passes.

The first two passes still sweep the whole die (11 minutes each at three
threads here, about 5 at eight), so a route of the changed nets costs about
ten minutes at eight threads against 28 for the full route that each ECO
round of sign-00 ran, plus about ten for each antenna round in either case.

The change was then tried in the ECO itself (``flow/eco_test.tcl`` with
the rule taken off every net and only the 212 nets of 225 changed cells
unrouted), on round 2's database of sign-00 after one more timing session.
The router stopped in its first pass with 67 DRT-1010 errors, "Unsupported
non-orthogonal wire", on 40 nets that the round had not touched (egress
pad nets, an egress clock leaf and signal nets near the east banks),
with end points off the track grid. A scan of every wire of the databases
before and after that session's global route, with odb's wire decoder,
found no such segment, so the cause was not found. The ECO went back to
the full route of every net; the route of the changed nets is not built.
