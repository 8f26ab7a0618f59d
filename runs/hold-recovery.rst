hold-recovery: repair hold cells that the routed layout no longer needs
=======================================================================

The flow inserts hold cells three times before the ECO: in the tree
stage's repair on placement estimates (1,435 in sign-05), in the
test-mode session (686) and at global route (10), each with a margin of
0.1 ns, and the ECO adds its own on the extraction (689 in sign-05). The
extracted route shows how many of them still serve. ``flow/hold_slack.tcl``
writes, one mode and one corner a session, the hold slack through every
repair hold cell (``hold*``) and its own delay, on the flow's extraction
of a routed database: the ECO's functional constraints, and both test
modes at once as ``eco_test.tcl`` repairs them (scan enable free, SCD
timed), each at the slow and the fast corner. ``flow/hold_recovery.py``
then takes a cell when, in every mode and corner, the slack through it
less its own delay stays at or above the margin of the repair that would
put it back plus 0.02 ns for the wire that its driver takes over: 0.07 ns
in the functional mode and 0.12 ns in the test modes. Cells joined to
another hold cell share one slack budget a mode and corner, so a chain
gives up cells only while the sum of their delays fits.

Count on the final layouts
--------------------------

On sign-05's final database (``6_final.odb`` of d9a9e16, the flow's own
extraction, ``5_route.sdc`` of the same run)::

   hold-slack: 3363 hold cells, func mode, slow corner
   hold-slack: 3363 hold cells, func mode, fast corner
   hold-slack: 3363 hold cells, test mode, slow corner
   hold-slack: 3363 hold cells, test mode, fast corner
   hold-recovery: 1069 of 3363 hold cells can go (399 chains of two or more), margins func 0.07 and test 0.12 ns over the cell's own delay

so about a third of the hold cells of the signing run's layout had slack
to spare over their own delay on its final extraction. This count was
taken before the fanout and wire guards below were added; it is an upper
figure for the rule with them. The typical
corner was not read; sign-off also judges hold there (sign-05: +0.146 to
+0.159 ns, between the slow and fast figures).

ECO round with the recovery
---------------------------

In the flow, the recovery runs ahead of ECO round 1 (``eco_rounds.sh``,
with ``make ECO_HOLD_RECOVERY=1``): the route is extracted, the four
tables are written side by side, the chosen cells are removed in the
round's first session (``remove_hold_cells`` in ``eco_edits.tcl``: the
loads join the driver's net, whose wire is removed, so that the net is
routed again in the round), and the round's repairs then put back what
the joined nets need. It was run as a single round (``ECO_ROUNDS=1``, six
threads) on sign-05's routed database (``5_route_base.odb`` of d9a9e16),
beside the signing run sign-06:

First trial, without the fanout and wire guards (761 of 2,674 cells
chosen), against sign-05's own round 1 on the same database::

   sign-05 round 1:   func 11 hold endpoints, 8 hold buffers; test modes 347 endpoints, 595 buffers
   first trial:       761 hold cells removed; func 47 endpoints, 23 buffers; test modes 457 endpoints, 663 buffers
   sign-05 round 1:   eco-check func setup -0.037 hold 0.011 rules 0
                      eco-check capture setup 1.463 hold -0.012 rules 0
                      eco-check shift setup 1.463 hold 0.011 rules 0
   first trial:       eco-check func setup -0.279 hold 0.031 rules 5
                      eco-check capture setup 1.359 hold 0.002 rules 5
                      eco-check shift setup 1.359 hold 0.015 rules 5
                      egress-check slow setup 0.150 eg2_data[0] margin 0.10
                      egress-check fast hold 0.190 eg1_frame margin 0.05

After the round the trial held 2,674 - 761 + 23 + 663 = 2,599 hold cells
against sign-05's 2,674 + 8 + 595 = 3,277. Hold after the round was no
worse than sign-05's, but the removal broke setup and the design rules:
hold23019 (sg13g2_dlygate4sd3_1) had stood between an sg13g2_a22oi_1
(``_51960_``) and the four entry[32] registers of output 0's FIFO, and
without it the gate drove them at 3.30 ns of slew (limit 2.51), which
gave the -0.279 ns of setup; a fanout buffer took 16 loads (limit 8).
The round's repair did not see either, since the joined nets had no wire
yet. ``hold_recovery.py`` therefore keeps a cell whose driver would then
exceed the fanout limit of 8 or take over more than 40 um of output wire
(half-perimeter of the cell's output pins), and never removes two
neighbours of a chain. On the same database that keeps 693 cells for
fanout or wire and chooses 643.

Second trial, with the guards, from the same database in a fresh work
folder (it ran from 21:24 to 22:55 at six threads beside sign-06, so its
time is no measure)::

   hold-recovery: 693 hold cells stay for their driver's fanout or wire
   hold-recovery: 643 of 2674 hold cells can go (313 chains of two or more), margins func 0.07 and test 0.12 ns over the cell's own delay
   eco: 643 hold cells removed by the hold recovery
   func: 19 hold endpoints, 11 hold buffers; test modes: 392 endpoints, 623 buffers
   eco-check func setup -0.235 hold 0.038 rules 0
   eco-check capture setup 1.428 hold 0.020 rules 0
   eco-check shift setup 1.428 hold 0.035 rules 0
   egress-check slow setup 0.159 eg2_data[0] margin 0.10
   egress-check fast hold 0.191 eg1_frame margin 0.05

After the round it held 2,674 - 643 + 11 + 623 = 2,665 hold cells, 612
fewer than sign-05 after its round 1 (3,277), with no slew, capacitance
or fanout miss and hold in every mode better than sign-05's round 1
(+0.038, +0.020 and +0.035 against +0.011, -0.012 and +0.011 ns). The test
modes' repair put back 28 more buffers than sign-05's (623 against 595);
where they went was not read (the joined nets count as unrouted, so as
faster, in that session).
Setup after the round was -0.235 ns, at the enable of output 0's slot 0
fragment 3 status clock gate (``u_status_gate``, read with
``report_checks`` on the round's extraction, slow corner); sign-05's
round 1 ended at -0.037 ns, and the same gate enable was where sign-06's
round 2 began its setup repair.

The trial's round 1 database then went through the flow's next round with
the recovery off (``eco_rounds.sh`` with ``ECO_HOLD_RECOVERY=0``, twelve
threads, from 23:07), which stands for a signing run's round 2::

   func: 1 hold buffer; test modes: 46 hold buffers
   eco-check func setup 0.061 hold 0.075 rules 0
   eco-check capture setup 1.466 hold 0.062 rules 0
   eco-check shift setup 1.466 hold 0.079 rules 0
   egress-check slow setup 0.140 eg2_data[0] margin 0.10
   egress-check fast hold 0.191 eg1_frame margin 0.05

That leaves 2,712 hold cells after two rounds, against sign-05's 3,336
(3,277 + 2 + 57) after its round 2, which stood at +0.090 ns of setup and
+0.083, +0.044 and +0.083 ns of hold. The gate-enable miss is closed;
setup is short of the plan's 0.1 ns margin in both, so a third round
follows, as it did in sign-05 and sign-06.

Two faults were met on the way and fixed before this run: a hold-slack
session that only extracts ended with ``return`` outside a procedure, and
the joined net's routed wire, which still ended on the removed cell's
pin, stopped the next session's extraction in ``write_spef`` (a
segmentation fault in ``writeITermNode``); the joined net's wire is now
removed with the cell.

What it does not show
---------------------

Two rounds were run, not the three that a signing run may take, on
sign-05's route rather than on a run of its own, so the hold-cell count
of a finished layout with the recovery, its power and its sign-off are
not known. The typical corner was not read by the choice. The recovery is off in the flow
(``ECO_HOLD_RECOVERY = 0`` in ``flow/flow.mk``) until a signing run has
carried it through every stage and sign-off, so that main still builds
sign-06's layout.
