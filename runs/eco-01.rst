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
