rebuild-00: make signoff from a clean checkout, stopped in the ECO
===================================================================

``make signoff THREADS=8`` on a fresh clone of b073eeb, with its own
``build/`` folder (not the one of the working runs), started at 15:40 and
run at a lower scheduling priority beside the route-03 and route-04 runs.
It was stopped at 19:10, inside the second ECO session, to free the cores
for route-04; it did not reach the GDS, the sign-off command or the own
checks.

What it showed: the flow rebuilds from committed files alone, and at a
fixed thread count it repeats the working runs exactly. Its synthesis,
floorplan, placement, clock tree, global and detailed routing (done at
18:04) gave a routed database whose extracted timing before the ECO, and
the ECO's first session, matched route-03 line for line::

   eco: timing before
   worst slack max -2.284
   worst slack min 0.052
   tns max -29.823
   eco: 36 egress cells resized
   eco: 149 delay cells on test-mode inputs, 16 chains on scan inputs
   eco: 2514 decap cells taken out, 269 new or resized cells legalized
   eco: 236 decap cells taken out, 17 new or resized cells legalized

and its second session inserted the same 1,534 hold buffers and took out
the same 8,007 decap cells as route-03 before it was stopped.

Not done: a run of ``make signoff`` to its end, from a clean checkout of
the current ECO, in one piece.
