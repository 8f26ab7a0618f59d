route-01: fixed die, corrected estimates and the first routed ECO
==================================================================

Netlist: the RTL of a04f131 (spi_miso still on the 16 mA pad). Flow: the
files of fec9ba7 without the edge straps of 8388073, that is the die fixed
at 2,580 um, the sign-off via resistance in the flow's estimates (``flow/set_rc.tcl``), the egress ports
out of the multi-corner repair (``flow/sdc/flow.sdc``), sg13g2_buf_1 barred
from repair, timing-driven global placement and the pad-link via fix.
``make -f flow/flow.mk route FLOW_WORK=build/flow2`` with NUM_CORES = 8,
then ``flow/eco_timing.tcl`` as of 263edbe by hand on the routed database with
6 threads, without the global-route design repair added later. The clock
tree's hook still lifted the egress false path after its own repair, so
the repair at global route again chased the egress ports (-4.58 ns read
with both corners loaded). fefdf31 removes that lift.

Cause
-----

signoff-00 missed setup by 2.90 ns although the flow's own timing at
global route had read +0.34 ns. That figure used placement parasitics. With
the global routes' own parasitics clk_core already missed by 0.37 ns (see
grt-01), and the detailed router then detoured the long crossbar and
assigner nets in the congested channel west of the banks, 1.5 to 1.75
times the global-route estimate on those nets. Nothing repaired timing on
the extracted database.

Fix
---

The die grew from 2,560 to 2,580 um (52% with the tie cells counted),
placement became timing-driven, and the repairs before routing see the
sign-off's 20 ohm per via cut. After detailed routing, ``eco_timing.tcl``
extracts the database as the sign-off does (the kit's OpenRCX rules, the
same via resistance, wire capacitance x 1.12 at slow and x 0.88 at fast),
repairs design rules, setup and hold on those parasitics, legalizes the
new cells into room freed of decap, and routes every net again on the
updated guides. An incremental detailed route of the read-back database
was tried first on the signoff-00 layout and abandoned: the router laid a
fresh route over the old wires (525,613 violations after its first pass)
and could not read the extended path ends it had written at the SRAM pins
(DRT-1010).

Result
------

Slow-corner setup and fast-corner hold, extracted, from the ECO script's
reports (both corners in one session, egress ports excluded):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - signoff-00 layout, for comparison
     - -2.901
     - -172.6
     - -0.028
   * - route-01 before the ECO
     - -0.820
     - -21.65
     - 0.053
   * - route-01 after the ECO
     - -0.271 (spi_miso only)
     - -0.271
     - 0.033

Before the ECO the worst clk_core path ran from the assigner's
decide_release flip-flop through an sg13g2_nor2b_1 driving 213 fF (2.07 ns)
into the slice table entries. The ECO changed 62 cells and rerouted every
net in 47 minutes (detailed routing 12 minutes, 0 violations, 0 antenna
violations). The spi_miso miss is the 16 mA pad into 10 pF, which the
frozen RTL replaces with the 30 mA pad.

The ECO's own report still showed slews over the Liberty limit on nets it
had created or resized (worst 3.11 ns against 2.51 on the clock
multiplexers' select net), because the repair saw its new nets without
wire. The script now repairs design rules once more on global-route
parasitics before the reroute. Standard cells after the ECO cover
1,230,951 um2, 61.0% of the core with the macros.

Not checked
-----------

Sign-off was not run on this layout. The test-mode clock taps, the edge
straps of the grid and the own fill are not in it.
