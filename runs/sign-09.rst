sign-09: signing run of the repaired RTL, stopped in detailed routing
=======================================================================

Run: ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` from a clean clone
of f41caff (the five RTL repairs of runs/rtl-01.rst, the fill-timing check,
the ECO's margin stop) into an empty build folder under /var/cache. It
started at 03:11:14 and was stopped by hand at 06:01 during the third
antenna pass of detailed routing. There is no final database, GDS,
sign-off verdict or project check from it.

Why it was stopped
------------------

At 06:01 the run had the rest of its third antenna pass and two more of
about 17 minutes each ahead of it (the flow's default of five), then the
ECO, which took 2:39 in sign-08, the final steps and GDS (0:16) and the
sign-off command with the project's checks (1:29). It would have ended
after 11:00, later than the working time left for its records. Up to that point it repeated the trial layout of
runs/fill-01.rst, whose RTL and flow it shares: the same placement, 635
hold buffers at the tree stage, 263 in the test-mode session and 567 at
global routing, the same
egress checks, and one antenna violation left after every pass.

Stages
------

From ``scripts/stage_times.py`` and the detailed-routing log:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - sign-08 (5633b05)
     - sign-09 (f41caff)
   * - synthesis, floorplan, placement
     - 0:09:54
     - 0:16:32
   * - clock tree and test-mode session
     - 0:23:41
     - 0:38:01
   * - global route
     - 0:12:32
     - 0:21:38
   * - detailed route, first route
     - 0:34:42 in all
     - 0:35:30
   * - antenna pass 1 (30 violating nets, 54 diodes)
     - --
     - 0:18:49
   * - antenna pass 2 (1 violating net, 1 diode)
     - --
     - 0:16:44
   * - antenna pass 3 (1 violating net, 1 diode)
     - --
     - stopped

The repaired RTL's tree stage and global route take longer than
sign-08's; the causes were not read.

The antenna violation that no pass removes
------------------------------------------

The trial's route, read after its five passes
(``check_antennas -verbose``), has one violation: net19398, from
place19399 (sg13g2_buf_2) to the B1 inputs of _61170_ and _61396_, with
a Metal2 cumulative area ratio of 421.95 at _61396_/B1 against 200::

    Pin:   _61396_/B1 (sg13g2_a21oi_1)
    Layer: Metal2
      Cumulative area ratio:  421.95
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

Global routing guides the net's vertical runs on Metal4 (x 2052 to 2059 um,
y 1145 to 1850 um), but the detailed router laid them on Metal2, 820 um of
it against 451 um of Metal3, in runs of up to 200 um from y 1133 to 1876 um.
Each pass put a diode beside the pin, and the net holds eight
(ANTENNA_225 to 228 and 268 to 272) within 60 um of it. None of them is on
the Metal2 island of _61396_/B1, whose required ratio stays that of a
gate without diffusion, so the violation stays and each further pass only
routes the design again. Why the router left the Metal4 guide there was
not read.

What followed
-------------

flow/route_post.tcl takes over the antenna passes after the flow's first
(MAX_REPAIR_ANTENNAS_ITER_DRT = 1) and stops once a pass leaves as many
violating nets as it found, and the ECO's antenna passes stop in the same
way (runs/route-07.rst). The violation itself is not repaired by that
change.
