inc-02: a route of the changed nets with the tree's rule kept
==============================================================

Database: ``round2.place.odb`` of the signing run sign-00 (49cdc5f), the
output of round 2's timing session, with ``round2.changed`` (1,437
cells). ``flow/eco_test.tcl`` with ``runs/inc-02.patch`` applied ran in a
scratch folder at four threads, beside the signing run sign-01. The
patch is not part of the flow.

inc-01 had taken the non-default rule off every clock net so that the
router would accept the tree's wires read back from the database; the
route then stopped on DRT-1010 ("Unsupported non-orthogonal wire") on 40
nets that the round had not touched. Here the rule stays, and the clock
nets that carry it lose their wires along with the changed nets, so the
router draws them again under the rule in its own session. A failed
route is retried after removing the wires of every net that the router
names in a DRT-1010 message.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Try
     - Nets unrouted
     - Result
   * - changed nets and 657 clock nets with the rule
     - 1,493
     - DRT-1010 on 57 nets in the first pass
   * - as above, and the 57 refused nets
     - 1,550
     - DRT-1010 on 45 further nets
   * - changed nets, rule nets and every net on an SRAM or pad pin
     - 3,788
     - 475,055 violations after pass 0, 470,752 after pass 1; stopped

All 102 nets refused in the first two tries have a pin on an SRAM or a
pad (checked on the database), and 43 of the 45 messages of the second
try are on Metal2, at the SRAMs' bottom-edge pins and the pads' core-side
pins. The router reads the off-track pin connections that it drew there
as diagonal segments once they come back from the database.

With those nets unrouted as well, the first two passes reported 134,299
minimum-area and 175,287 short markers on Metal2 and Metal3 and did not
fall, so the route was stopped after pass 1. The cause of that count was
not found; the global route of every net that precedes the restore of the
kept guides is the step that differs from inc-01, where 40 unrouted nets
routed clean.

The ECO keeps the full route of every net in each round. The first pin
access of the try took 16 minutes at four threads, and slowed the signing
run's detailed route, which ran beside it.
