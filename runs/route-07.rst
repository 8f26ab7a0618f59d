route-07: antenna passes that stop when they remove nothing
============================================================

In sign-09 each antenna pass after detailed routing found the same one
violation, inserted a diode that did not reach the violating Metal2
island, and routed the whole design again for about 17 minutes, five
times by the flow's default (runs/sign-09.rst). The flow now takes one
pass in its own loop (MAX_REPAIR_ANTENNAS_ITER_DRT = 1), and
flow/route_post.tcl repeats the pass, up to five in all, only while each
one leaves fewer violating nets than it found. The ECO's passes after
each of its routes (flow/eco_test.tcl, up to three) stop in the same way.

Trial
-----

``make -f flow/flow.mk route NUM_CORES=14`` on a copy of sign-09's build
folder, from its global route (5_1_grt.odb, commit f41caff), with the
change on top, alone on the machine. The times are the router's own
(DRT-0267) for each detailed_route call::

   [INFO GRT-0012] Found 30 antenna violations.
   [INFO GRT-0015] Inserted 54 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   route: antenna pass 2, 1 violating nets before, 1 after
   Elapsed time: 1:10:25[h:]min:sec.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Detailed routing
     - sign-09 (five passes)
     - route-07
   * - first route
     - 0:35:30 (beside one-thread jobs)
     - 0:31:02
   * - pass 1 (30 violating nets, 54 diodes)
     - 0:18:49
     - 0:15:37
   * - pass 2 (1 violating net, 1 diode)
     - 0:16:44
     - 0:14:19, then stopped
   * - passes 3 to 5
     - about 0:51, stopped in pass 3
     - not run
   * - stage in all
     - not finished, about 2:05 expected
     - 1:10:25

The violation on net19398 (_61396_/B1, Metal2 cumulative ratio 419.88
against 200 after pass 2) is left for the ECO's routes, whose changes may move the
net, and for the sign-off's antenna check, which fails if it is still
there in the final database. The ECO's passes were not run in this trial.
