eco-01: a third ECO round on sign-00's database, trial
======================================================

The ECO scripts of 4e54e4b (limit buffers on SRAM outputs too, buffer at
the pin), run as one round by ``flow/eco_rounds.sh`` (``ECO_ROUNDS=1``,
eight threads) on ``eco/round2.odb`` of the signing run sign-00, with
sign-00's ``5_route.sdc``. The result was copied into sign-00's build
folder as ``5_eco.odb`` and ``5_route.odb``, and ``make final`` of 49cdc5f
made the GDS from it. This layout was not made by one ``make signoff``
from a clean checkout and signs nothing off; it shows what the third
round, which the flow now allows, does to sign-00's misses.

The round (07:14:41 to 07:58:48 UTC, 44 minutes; the full route and two
antenna rounds took 41 of them)::

   eco: timing round1, before           setup +0.258, hold +0.086 (func)
   eco: limit buffer after _44452_/Y (sg13g2_a22oi_1)
   eco: limit buffer after ...u_bank_1.u_macro/A_DOUT[11] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   eco: limit buffer after ...u_bank_1.u_macro/A_DOUT[4] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   eco: limit buffer after ...u_bank_1.u_macro/A_DOUT[6] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   eco: 153 cells added, resized or moved
   eco: timing round1, test-mode hold, before   hold +0.010
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 225 cells changed, wires of 58130 nets removed
   eco-check func setup 0.253 hold 0.088 rules 0
   eco-check capture setup 1.377 hold 0.086 rules 0
   eco-check shift setup 1.377 hold 0.098 rules 0
   eco: met with margin after round 1 at 07:58:48

Every slew and capacitance miss of sign-00 was cleared and none came
back from the full route, and the margins of the Design specification
(setup 0.1 ns, hold 0.05 ns before fill and antenna repair) hold in
every mode on the round's own extraction.

The project's own checks on this layout, called one by one from sign-00's
build folder (not through ``make``, whose stamps there had been disturbed
by the sub-make fault that c5c7c20 mends):

- scan shift: PASS, 16 chains, 10,117 flip-flops, 833 shift cycles at
  40 ns;
- four-state reset: PASS, egI_clk, egI_frame, egI_data and spi_miso known
  from 50 ns to 3 us;
- utilization: PASS, floorplan 51.93%, ``6_final.odb`` 61.44% (cells
  1,245,101 um2, macros 794,933 um2), die 2,580 um square, core 1,822.6 x
  1,822.0 um;
- spare-cell distance: PASS, 170.1 um farthest from a group, 134 groups,
  four channels of at least ten groups, channel spacing up to 161.2 um.

- IR drop of the full-rate workload at 1.25 times, with the activity of
  the bench's workload run on ``6_final.v``: PASS, VDD 13.03 mV (1.09%),
  VSS 7.40 mV (0.62%) against 2% each, at 68.06 mW (54.44 mW core; the I/O
  cells' 125.11 mW is left off the core grid).

- stricter antenna deck: PASS, no violation with a metal ratio over 220.

Clock report (``flow/clock_report.tcl`` on ``6_final.odb``, slow corner,
extracted, wire capacitance x 1.12)::

   clock      sinks        count  min (ns)      mean       max      skew
   clk_core   registers     6277     2.772     3.298     4.173     1.401
   clk_core   srams            9     2.363     2.518     2.709     0.346
   clk_link   registers      746     2.912     3.310     4.149     1.237
   in0_clk    registers      759     1.776     1.971     2.071     0.295
   in1_clk    registers      756     1.430     1.732     1.836     0.406
   in2_clk    registers      756     1.587     1.788     1.893     0.306
   in3_clk    registers      759     1.594     1.873     2.013     0.419
   spi_sclk   registers       87     1.402     1.592     1.749     0.347

SRAM leads 0.556 to 0.806 ns, within the target of 0.7 +/- 0.15 ns. Forwarded clocks: eg0 to eg2 within 0.025 ns of their data
registers, eg3_clk's pad input 0.16 ns ahead of its registers. Against the
Floorplan document's targets, clk_core (1.40 ns) and clk_link (1.24 ns)
miss the 0.75 ns skew, the insertion maxima (4.17 and 4.15 ns) miss 3.5
ns, and in1_clk, in3_clk and spi_sclk exceed the 0.3 ns of the local
trees.
