Runs
====

Flow runs of ``daphnite``, newest last. Setup timing is at the slow
corner and hold at the fast corner, from ``flow/report_timing.tcl`` with
the project SDC, except where a record says otherwise. Up to place-02 the
figures come before any timing repair, so they show the netlist and the
floorplan rather than the closed design. Before the clock tree, clocks are
ideal and the egress ports, which are timed against their forwarded
clocks, are left out. Overflow is the global placer's routing estimate
before the tree and the global router's after it. Cells is the
standard-cell area without fill, decap, pads and macros.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 9 11 10 14 8 8

   * - Run
     - Netlist
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells (mm2)
   * - floorplan-00
     - pad ring and macros only
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - --
   * - place-00
     - pad ring and macros only
     - place
     - --
     - --
     - --
     - --
     - --
     - --
   * - place-01
     - RTL working tree after 682fa63
     - place
     - -7.66
     - -12,927
     - -0.55
     - 705 (11.7% of tiles)
     - not routed
     - 1.126
   * - place-02
     - RTL working tree after 7b47fa5
     - place
     - -7.60
     - -12,246
     - -0.52
     - 735 (11.8% of tiles)
     - not routed
     - 1.124
   * - place-03
     - aef9ec1
     - place, setup repair
     - -0.07 (clk_core 0.21)
     - -0.07
     - -0.20
     - 577 (12.4% of tiles)
     - not routed
     - 0.976
   * - cts-00
     - working tree after 56c10c1
     - clock tree, repair
     - -1.05 (eg3 port), clk_core 0.11
     - -4.76
     - 0.06
     - 14,971 (11.9% of tiles) at placement
     - not routed
     - 1.189
   * - cts-01
     - as cts-00
     - clock tree only, experiment
     - --
     - --
     - --
     - --
     - not routed
     - --
   * - grt-00
     - working tree after 56c10c1
     - global route, stopped
     - --
     - --
     - --
     - 446 tiles at the fifth extra pass
     - not routed
     - 1.189
   * - grt-01
     - a04f131
     - global route, repair
     - -0.29 (spi_miso), clk_core 0.34, placement parasitics; clk_core -0.37 with global-route ones
     - -0.53
     - -0.003
     - 0
     - not yet
     - 1.242
   * - route-00
     - a04f131
     - detailed route, fill, GDS
     - see signoff-00
     - --
     - --
     - 0
     - 0 router violations
     - 1.242
   * - signoff-00
     - a04f131
     - sign-off of the GDS, extracted
     - -2.901 (clk_core, func, slow)
     - see record
     - -0.028 (fast)
     - 0
     - density and 360 TopVia2 markers
     - 1.242
   * - route-01
     - a04f131, flow of fec9ba7
     - detailed route and routed ECO, extracted
     - -0.820 before, -0.271 (spi_miso) after the ECO
     - -21.65 before, -0.271 after
     - 0.053 before, 0.033 after
     - 0
     - 0 router violations
     - 1.231
   * - route-02
     - 1104429 (frozen), flow of c3607b2, ECO of 1ae43fe
     - detailed route and routed ECO, extracted
     - -2.284 before, -0.064 after the ECO (own extraction); met at sign-off, egress -0.262
     - -29.82 before, -0.064 after
     - -0.092 before, 0.028 after
     - 0
     - 0 router violations
     - 1.230 (sign-off figure)
   * - signoff-01
     - 1104429, route-02
     - sign-off of the GDS, extracted
     - met (clk_core); egress output -0.262
     - see record
     - met (func); test modes -3.06
     - 0
     - clean, density included
     - 1.230 (sign-off figure)
   * - route-03
     - 1104429, ECO of b073eeb
     - routed ECO, sign-off timing only
     - -1.785 (clk_core, func, slow)
     - -59.98
     - -0.055 (shift)
     - 0
     - 0 router violations
     - not measured

   * - route-04
     - 1104429, ECO of e66ae9a
     - routed ECO, sign-off timing only
     - -0.856 (clk_core, func, slow)
     - -3.86
     - -0.105 (shift)
     - 0
     - 0 router violations
     - 1.258 (own utilization check)
   * - signoff-02
     - 1104429, route-04
     - sign-off of the GDS, extracted, recorded
     - -0.856 (clk_core); spi_miso -0.040
     - -3.86
     - -0.105 (shift)
     - 0
     - clean, density included
     - 1.258 (sign-off figure)
   * - route-05
     - 1104429, ECO sessions 3 and 4 of ac8a391
     - routed ECO, extracted
     - see signoff-03
     - see signoff-03
     - see signoff-03
     - 0
     - 0 router violations
     - 1.261 (sign-off figure)
   * - signoff-03
     - 1104429, route-05
     - sign-off of the GDS, extracted, recorded
     - met (clk_core); spi_miso -0.049
     - -0.049
     - 0.081 (met in every mode)
     - 0
     - clean, density included
     - 1.261 (sign-off figure)
   * - route-06
     - 1104429, ECO sessions 3 and 4 of f72cc89
     - routed ECO, extracted
     - see signoff-04
     - see signoff-04
     - see signoff-04
     - 0
     - 0 router violations
     - 1.261 (own utilization check)
   * - signoff-04
     - 1104429, route-06
     - sign-off of the GDS, extracted, recorded
     - -0.048 (clk_core, 1 endpoint)
     - -0.048
     - 0.062 (met in every mode)
     - 0
     - clean, density included
     - 1.261 (sign-off figure)
   * - cts-02
     - eb824c9
     - clock tree and global route, trial
     - -0.087 at global route (SCD pins in the flow SDC)
     - --
     - 0.071 test-mode hold after the tree session
     - 0
     - not routed
     - --
   * - inc-00
     - 1104429, route-06 database
     - route of two changed nets, experiment
     - --
     - --
     - --
     - --
     - 1,233 after the second pass, stopped
     - --
   * - inc-01
     - 49cdc5f, sign-00 routed database
     - route over the read-back wires, probes
     - --
     - --
     - --
     - --
     - 1,120 with nothing changed; 0 with the clock nets' rule off
     - --
   * - cts-03
     - 49cdc5f, trial script
     - clock tree, clock gates moved, trial
     - -0.08 after the tree's repair
     - --
     - 0.012 test-mode hold after the tree session
     - --
     - not routed
     - --
   * - sign-00
     - 49cdc5f, clean clone, ``make signoff``
     - to the ECO, stopped by its rule check
     - +0.258 after two ECO rounds (own extraction)
     - 0
     - +0.086 (shift +0.094)
     - 0
     - 0 router violations; 8 slew and capacitance misses
     - --
   * - eco-01
     - sign-00's database, ECO of 4e54e4b
     - third ECO round, final, GDS
     - +0.253 (own extraction); see signoff-05
     - 0
     - +0.086
     - 0
     - 0 router violations, no rule miss
     - 1.245 (own utilization check)
   * - signoff-05
     - eco-01
     - sign-off of the GDS, not a signing run
     - -0.252 (eg3 output); clk_core met
     - see record
     - +0.086 (met in every mode)
     - 0
     - clean, density included
     - 1.245 (sign-off figure)
   * - inc-02
     - 49cdc5f, sign-00 round 2 database
     - route of the changed nets with the tree's rule kept, experiment
     - --
     - --
     - --
     - --
     - DRT-1010 on SRAM and pad nets; 470,752 after the second pass with those unrouted, stopped
     - --
   * - sign-01
     - 38a99fe, clean clone, ``make signoff``
     - every stage to GDS, sign-off and own checks
     - -0.099 (eg3_frame output); clk_core met, ECO +0.121
     - see record
     - +0.095 (met in every mode)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.248 (sign-off figure)
   * - egress-00
     - 38a99fe, sign-01 tree-stage database
     - egress delay-line move, probe on placement estimates
     - eg3_frame -0.05 to +0.26 (egress outputs only)
     - --
     - output hold over +1.3 (slow corner)
     - --
     - not routed
     - --
   * - sign-02
     - 4beb2c8, clean clone, ``make signoff``
     - every stage to GDS, sign-off and own checks
     - -0.088 (eg2_data[1] output); clk_core met, ECO +0.108
     - see record
     - +0.068 (met in every mode)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.246 (sign-off figure)
   * - egress-01
     - 4beb2c8, sign-02 tree-stage database
     - shorter second delay stage on four egress data lines, probe on placement estimates
     - eg2_data[1] 0.00 to +0.31 (egress outputs only)
     - --
     - those four outputs +0.21 to +0.29 (fast corner)
     - --
     - not routed
     - --
   * - sign-03
     - e419312, clean clone, ``make signoff``
     - stopped in the ECO after three rounds (one slew miss per round on the slot table SRAM's data inputs)
     - ECO +0.208 after round 3; egress probe on round 3: eg3_data[3] +0.03, eg2_data[1] +0.15
     - see record
     - ECO +0.099; egress probe +0.19 (fast corner)
     - 0
     - one slew miss (A_DIN[0], 0.63 against 0.5952 ns); no final database
     - --
   * - sign-04
     - 3ae8ba2, clean clone, ``make signoff``
     - every stage to GDS, sign-off and own checks; SIGNOFF PASS
     - +0.028 (eg3_data[3] output); register-to-register +0.194, ECO +0.194
     - see record
     - +0.097 (met in every mode)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.251 (sign-off figure)
   * - cts-04
     - 3ae8ba2 placement, flow of 1362a73 and 1d3a3bf
     - clock tree without sg13g2_buf_16 and dummy loads, five variants through the tree stage
     - -0.07 after tree repair (-0.08 as sign-04)
     - --
     - test mode +0.012 to +0.100
     - --
     - not routed
     - --
   * - egress-02
     - 4ba8407 edits on sign-04's tree-stage database
     - egress pad drivers and delay stages beside their loads, probe on placement estimates
     - egress outputs +0.087 to +0.181 (eg3_data[3] +0.087 to +0.398)
     - --
     - egress outputs +0.215 to +0.219 (fast corner)
     - --
     - not routed
     - --
   * - sign-05
     - d9a9e16, clean clone, ``make signoff THREADS=14``
     - every stage to GDS, sign-off and own checks; SIGNOFF FAIL on clk_link port skew (0.648 ns)
     - +0.109 (eg2_data[0] output); register-to-register +0.191, ECO +0.191
     - see record
     - +0.088 (met in every mode)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.175 (sign-off figure)
   * - sign-06
     - 78dfc2e, clean clone, ``make signoff THREADS=14``
     - every stage to GDS, sign-off and own checks; SIGNOFF PASS, not released (more hold cells and skew than release 1.1)
     - +0.147 (register to register); egress +0.148 (eg2_data[0]), ECO +0.147
     - see record
     - +0.093 (met in every mode)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.174 (sign-off figure)
   * - hold-recovery
     - 9985ef9 flow on sign-05's route (d9a9e16)
     - hold cells that the route no longer needs removed ahead of ECO round 1, then round 2
     - +0.061 after round 2 (sign-05: +0.090); -0.235 after round 1
     - --
     - +0.062 (capture) after round 2; 2,712 hold cells against sign-05's 3,336
     - --
     - 0 router violations
     - --
   * - cts-05
     - 684f1a2 flow on sign-06's placement (78dfc2e)
     - cts, grt
     - -0.65 (A, grt; clock-gate enables and a scan input)
     - -1.01
     - -0.19 (A, grt)
     - 0
     - --
     - --
   * - sign-07
     - 684f1a2, make signoff THREADS=14
     - ECO round 3, stopped on one capacitance miss (0.32 of 0.30 pF)
     - +0.159 (ECO check)
     - 0
     - +0.055 (ECO check)
     - 0
     - 0 router violations
     - --
   * - sign-08
     - 5633b05, clean clone, ``make signoff THREADS=14``
     - every stage to GDS, sign-off and own checks; SIGNOFF PASS, not released (clk_core, in0 and in1_clk skew above release 1.1's)
     - +0.104 (register to register); egress +0.168 (eg2_data[0]), ECO +0.104
     - see record
     - +0.058 (removal, fast); data hold +0.089 (met in every mode)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.146 (sign-off figure)
   * - fill-01
     - working tree equal to 5bfb51a, ``make final THREADS=14`` beside other jobs (trial)
     - detailed route, then the final steps and fill on its first route, before any ECO
     - -0.749 (fill-timing's extraction without fill); -1.283 with the fill
     - --
     - -0.090; -0.143 with the fill
     - 0
     - 0 router violations, 1 antenna violation
     - --
   * - sign-09
     - f41caff, clean clone, ``make signoff THREADS=14``
     - detailed route, stopped by hand in the third antenna pass
     - --
     - --
     - --
     - 0
     - 1 antenna violation after each pass
     - --
   * - route-07
     - sign-09's global route with the antenna passes that stop when they remove nothing
     - detailed route, 1:10:25
     - --
     - --
     - --
     - 0
     - 0 router violations, 1 antenna violation (net19398)
     - --
   * - sign-10
     - 54a31fa, clean clone, ``make signoff THREADS=14``, in three parts, the ECO resumed at round 4 with 712e807
     - every stage to GDS, sign-off and own checks; SIGNOFF FAIL (crossings configuration entry, test-mode clk_core port skew), fill-timing FAIL
     - +0.120 (sign-off figure); egress +0.120 (eg3_data[0]); -0.302 with the fill
     - see record
     - +0.086 (sign-off figure); -0.008 with the fill (capture, fast)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.145 (sign-off figure)
   * - sign-11
     - clean clone, ``make signoff THREADS=14``, restarted at 6794087 in the tree stage
     - no verdict; first route with the test-clock chains and multiplexer buffers; port registers 0.766 ns (capture) and 0.681 ns (shift) from their mean, own script
     - see record
     - see record
     - see record
     - see record
     - see record
     - see record
   * - sign-12
     - 330516f, clean clone, ``make signoff THREADS=14``; the ECO resumed at round 5 with ec48145 (cap of six rounds)
     - every stage to GDS, sign-off and own checks; SIGNOFF PASS (port skew 0.707 ns in capture and shift, slow), fill-timing FAIL
     - +0.144 (sign-off figure); egress +0.144 (eg3_data[0]); -0.428 with the fill
     - see record
     - +0.099 (sign-off figure); +0.063 with the fill (shift, fast)
     - 0
     - 0 router violations, DRC clean, density included
     - 1.137 (sign-off figure)

The records:

- ``floorplan-00.rst``: the core ring reached no pad, so the pad links are
  drawn by script.
- ``place-00.rst``: fences over the bank channels made the global placer
  diverge, and partial blockages stopped the legalizer.
- ``place-01.rst``: first trial of the whole design; the die, utilization
  and the floorplan check. ``place-01.png`` is its placed layout.
- ``place-02.rst``: signal ports moved from TopMetal2 to Metal5 of their
  bond pads.
- ``place-03.rst``: setup repair after placement, and the egress delay
  cells kept from the floorplan's buffer removal.
- ``cts-00.rst``: clock trees, the early SRAM branch and the forwarded
  clocks' shared leaves; the egress window and spi_miso stay open.
- ``cts-01.rst``: smaller clock buffers and a 200 um buffer distance, tried
  on the tree alone.
- ``grt-00.rst``: global route stopped on a 10,170-pin scan enable, which
  the placement step now buffers.
- ``grt-01.rst``: global route without overflow, and timing one corner at
  a time; its figures use placement parasitics, and a later note gives the
  global-route ones (clk_core -0.37 ns).
- ``route-00.rst``: detailed routing to zero violations, antenna repair,
  seal ring and metal fill.
- ``signoff-00.rst``: the first full sign-off of the GDS, the project's own
  checks on it, and what the misses call for.
- ``route-01.rst``: the die fixed at 2,580 um, the flow's estimates with the
  sign-off via resistance, and the first ECO on the extracted routed
  database, which routes every net again.
- ``route-02.rst``: the frozen RTL with the test-mode clock taps and the
  edge straps, and the routed ECO from -2.28 to -0.06 ns in its own
  extracted timing.
- ``signoff-01.rst``: the full sign-off of the route-02 GDS; DRC, LVS,
  gate simulation and IR pass, and the timing, clock and electrical misses
  with their causes.
- ``route-03.rst``: the ECO's rule edits and test-mode hold repair, which
  met the egress and test-input misses but lost functional setup to a
  fresh global route.
- ``route-04.rst``: the ECO with the stored guides kept where they still
  fit, clock-pin buffers and both test modes; the clock group passes.
- ``signoff-02.rst``: the full, recorded sign-off of the route-04 GDS;
  27 checks pass, slack and electrical open, and the causes of the setup
  and shift-hold misses.
- ``route-05.rst``: the third ECO session (setup and design rules on the
  extraction of the route) and the fourth (test-mode hold on it, new
  route); own checks, IR at 1.25 times the full rate under 2%.
- ``signoff-03.rst``: the full, recorded sign-off of the route-05 GDS;
  clk_core setup and every hold met, spi_miso and 25 slew misses left.
- ``route-06.rst``: buffers behind the drivers of slew and capacitance
  misses and the miso clock tap in the third session; own checks.
- ``signoff-04.rst``: the full, recorded sign-off of the route-06 GDS;
  27 checks pass, one setup endpoint (-0.048 ns) and one capacitance miss
  open.
- ``cts-02.rst``: the level-balanced tree and the test-mode session after
  it; the SRAM lead, spi_sclk and clk_link trees improve, clk_core skew
  stays at 1.29 ns, set by the output FIFO entries' gated branches.
- ``inc-00.rst``: a route of only the changed nets over the read-back
  wires, which swept the whole die and left over a thousand violations;
  the ECO keeps a full detailed route.
- ``inc-01.rst``: the router's own report on the read-back routed
  database: 1,118 of 1,120 violations are spacing at clock-net pins under
  the tree's non-default rule; with the rule off, a route of 40 changed
  nets ends clean in three passes, but built into the ECO the same route
  stopped with DRT-1010 on untouched nets, and the ECO kept the full route.
- ``cts-03.rst``: clock gates moved up their tree to earlier nets
  (``cts-03-gates.tcl``); clk_core skew 1.29 to 1.14 ns but every register
  0.24 ns later, and the ungated leaves by the output banks set the
  maximum; not taken into the flow.
- ``sign-00.rst``: ``make signoff`` from a clean checkout of 49cdc5f, with
  each stage's wall time; it stopped after two ECO rounds, timing met with
  margin, on three SRAM output capacitance misses and one slew miss.
- ``eco-01.rst``: a third ECO round with the SRAM-output limit buffers on
  sign-00's database; rules 0, setup +0.253 ns, hold +0.086 ns; own checks
  and the clock report on its layout.
- ``signoff-05.rst``: the sign-off of the eco-01 GDS; 24 checks pass,
  clk_link port skew, eg3 output setup and one clock-buffer fanout open.
- ``inc-02.rst``: a route of the changed nets with the clock nets' rule
  kept (``inc-02.patch``); the router refuses the read-back wires at SRAM
  and pad pins, and with those unrouted too its first passes did not
  converge, so the ECO keeps the full route.
- ``sign-01.rst``: ``make signoff`` from a clean checkout of 38a99fe, with
  each stage's wall time; 25 checks pass, clocks and electrical fail only on
  stale pending rows, and eg3_frame output setup (-0.099 ns) is open.
- ``release-1.0.rst``: ``signoff run --release`` on sign-01's results,
  ``make views`` and ``make mbist-final`` (nine of nine macros pass) on
  its final database.
- ``egress-00.rst``: the first cell of five egress delay lines drove the
  wire to the pad side; moved beside the second (``egress-00.tcl``),
  eg3_frame goes from -0.05 to +0.26 ns on placement estimates. Now in the
  tree-stage edits, routed and signed in sign-02.
- ``sign-02.rst``: ``make signoff`` from a clean checkout of 4beb2c8, with
  each stage's wall time (5:07:53 in all); 27 checks pass, eg3_frame meets,
  and eg2_data[1] output setup (-0.088 ns) is open; the SRAM leads meet
  their target; the clock tree read branch by branch.
- ``egress-01.rst``: the four egress data lines with a gate and a buffer
  after their delay line get a shorter second stage (``egress-01.tcl``);
  at the tree stage eg2_data[1] goes from 0.00 to +0.31 ns, and the four
  lines' fast-corner hold stays at +0.21 ns or more. Now in the tree-stage
  edits; routed in sign-03 up to the ECO.
- ``sign-03.rst``: ``make signoff`` from a clean checkout of e419312;
  make stopped after three ECO rounds, each leaving one slew miss on a
  different net (the slot table SRAM's data inputs near their 0.5952 ns
  limit), so no verdict; on the round-3 database eg2_data[1] is +0.15 ns
  (probe, func.sdc, extracted), eg3_data[3] +0.03 ns. A guide ECO round
  after it, with every SRAM input over 0.5 ns buffered, still left one
  slot table input over its limit (A_DIN[2], 0.80 ns).
- ``sign-04.rst``: ``make signoff`` from a clean checkout of 3ae8ba2,
  with an sg13g2_buf_4 at the SRAM inputs behind long or slow nets before
  the first route; SIGNOFF PASS, 28 checks pass, every project check
  passes, 4:16:03 in all; the first route left no SRAM input over 0.5 ns
  (``sram-inputs.tcl``), and the ECO met in its third round; the clock
  skew and insertion targets stay open in signoff/pending. ``layout.png``
  is this run's routed layout.
- ``release-1.1.rst``: ``signoff run --release`` on sign-04's results,
  SIGNOFF PASS with 29 checks passed, the record check included; release
  1.1 is sign-04's layout, with its views and BIST on the final netlist
  (in sign-04.rst).
- ``cts-04.rst``: the tree builder's sg13g2_buf_16 repeaters and dummy
  loads; a tree of buf_4 and buf_8 without dummy loads takes the tree
  stage's clock power from 41.0 to 24.1 mW (default activity) for
  0.12 ns more clk_core skew (``tree_power.tcl``). Taken in d9a9e16.
- ``egress-02.rst``: the egress outputs in the flow's own checks, one
  corner a session (``flow/egress_check.tcl``), which on sign-04's final
  database give sign-off's +0.028 ns and fail; the delay cell behind
  eg3_data[3] drove a 630 um wire, and the tree-stage placement now puts
  pad drivers and delay stages beside their loads (``egress-02.tcl``),
  +0.087 to +0.181 ns of worst egress setup on placement estimates.
- ``sign-05.rst``: ``make signoff THREADS=14`` from a clean checkout of
  d9a9e16, with the egress checks, the near-limit ECO buffers and the
  sg13g2_buf_8 tree; 2:31:29 to GDS, core power at the full-rate workload
  41.32 mW against 54.47, worst egress setup +0.109 ns, but SIGNOFF FAIL
  on clk_link port skew (0.648 ns, egress 3's leaf late on the routed
  tree), so no release 1.2. ``sign-05.png`` is its routed layout.
- ``egress-leaves.tcl``: clock arrival at each egress group's registers
  on a stage's parasitics; read on sign-04 and sign-05 (in sign-05.rst).
- ``sign-06.rst``: ``make signoff THREADS=14`` from a clean checkout of
  78dfc2e, sign-05's flow with the egress leaves balanced again after
  global routing; SIGNOFF PASS with every project check, clk_link port
  skew 0.369 ns, core power at the full-rate workload 41.32 mW against
  54.47, worst egress setup +0.148 ns; more hold cells (3,350 against
  3,023) and clock skew than release 1.1, so not released and no release
  1.2. ``sign-06.png`` is its routed layout.
- ``cts-05.rst``: clock trunks on Metal4 and Metal5 with their wire values
  and a repeater every 300 um, gate copies (not taken), the SRAM and
  test-clock taps after the tree, and the round-1 miss at the clock-gate
  enables read to its cause. ``cts-05-clones.patch`` is the gate-copy
  trial.
- ``sign-07.rst``: ``make signoff THREADS=14`` from a clean checkout of
  684f1a2 stopped after ECO round 3 on one capacitance miss; the upper-metal
  trunk's figures on round 3's extraction against sign-04 and sign-06.
- ``sign-08.rst``: ``make signoff THREADS=14`` from a clean checkout of
  5633b05, alone on the machine, 5:44:20; the ECO met in its fourth round
  and SIGNOFF PASS with every project check; core power at the full-rate
  workload 39.46 mW (clock 17.4), 2,128 hold cells, clk_link skew
  0.870 ns, worst egress setup +0.168 ns, against sign-04 and sign-06;
  clk_core skew 1.569 ns and in0 and in1_clk skew above release 1.1's, so
  not released. ``sign-08.png`` is its routed layout.
- ``hold-recovery.rst``: hold cells with slack to spare over their own
  delay on a routed layout (1,069 of 3,363 in sign-05's), and two ECO
  rounds, the first removing them (``flow/hold_slack.tcl``,
  ``flow/hold_recovery.py``), on sign-05's route; off in the flow until a
  signing run carries it.
- ``sram-inputs.tcl``: slew, driver and driver distance of every SRAM
  input, on placement estimates or on an extraction; read for sign-03 and
  sign-04.
- ``signoff.csv``: the figures that ``signoff run --record`` wrote in
  sign-10 (sign-08's, sign-06's and sign-04's before), committed unchanged; a later run's record
  check compares with them. Release 1.1's figures are those of a62346e.
- ``rebuild-00.rst``: ``make signoff`` from a clean checkout, which
  repeated the working runs exactly up to the ECO, where it was stopped.
- ``trial-synthesis.rst``: cell counts for N = 4, 6 and 8, and the choice
  of N = 4.
- ``rtl-01.rst``: five RTL repairs (odd payload nibbles, a read across a
  core-reset release, a head caught by a link reset, credits of drains cut
  by a core reset or BIST, the core reset's assertion), each test's failure
  before its repair, and the bench after them.
- ``fill-01.rst``: the fill-timing check on the first route of the
  repaired RTL, before the ECO; the fill raises extracted capacitance by
  14.6% and costs the worst functional setup 0.534 ns; five antenna repair
  passes in detailed routing, each leaving one violation.
- ``sign-09.rst``: ``make signoff THREADS=14`` from a clean checkout of
  f41caff, stopped by hand after 2:50 in detailed routing, where each of
  five antenna passes routed the design again for about 17 minutes and
  left the same violation, on a Metal2 island that none of the net's eight
  diodes reaches. No verdict.
- ``route-07.rst``: the antenna passes stop once a pass removes no
  violation; detailed routing from sign-09's global route in 1:10:25, with
  the one violation left.
- ``fill-02.rst``: on the same route, which fill shapes cost the time.
  Fill within 2 um of the 800 nets on setup paths under +0.5 ns, on their
  metal and the metals next to them, holds 0.445 of the 0.534 ns setup
  loss and every 800 um window keeps 30% of metal; the hold loss comes
  through the clock nets. Not built into the flow.
- ``sign-10.rst``: ``make signoff THREADS=14`` from a clean checkout of
  54a31fa, the signing run of the repaired RTL, in three parts, with ECO
  round 4 resumed from round 3's database (712e807). SIGNOFF FAIL: the
  crossing entry for the FIFO reset flags named a register that synthesis
  now merges (corrected in a7b682f, crossings then passes on this build),
  and the clk_core port skew in the capture (1.839 ns) and shift (1.345
  ns) modes, from the clk_link registers that the test clock reaches
  through the link clock mux and the fixed delay ahead of the link-reset
  synchronizer. The fill costs 0.422 ns of setup (fill-timing -0.302 ns).
  clk_core skew 0.971 ns, clk_link 1.528 ns. ``sign-10.png`` is its routed
  layout.
- ``sign-11.rst``: ``make signoff THREADS=14`` from a clean clone, the
  tree stage restarted at 6794087: each test clock from the clk_core trunk
  or the pad's own net, a buffer behind each clock multiplexer, the
  link-reset synchronizer's delay sized (none). On the extraction of the
  first route the port registers lie 0.766 ns (capture) and 0.681 ns
  (shift) from their mean (``flow/port_skew.tcl``); no verdict.
- ``sign-12.rst``: ``make signoff THREADS=14`` from a clean clone of
  330516f, the flow of 6794087; the ECO resumed at round 5 after its cap
  was raised to six rounds (ec48145). SIGNOFF PASS, the first signed-off
  layout of the repaired RTL; clk_core port skew 0.707 ns in capture and
  shift at the slow corner. ``sign-12.png`` is its routed layout.

Trial scripts and patches
-------------------------

The scripts and patches of trials that the flow no longer needs are kept
here, outside the build and CI. Each runs at the commit that added it, on
that commit's flow and databases. The edits of ``egress-00.tcl``,
``egress-01.tcl`` and ``egress-02.tcl`` are part of the flow's tree-stage
edits since then.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Commit
     - What it does
   * - ``inc-02.patch``
     - 1ea76a1
     - ECO route of the changed nets only, with the clock nets' rule kept
   * - ``cts-03-gates.tcl``
     - 4df47ae
     - moves clock gates up their tree on the tree database
   * - ``egress-00.tcl``
     - 5e78015
     - places the first egress delay cell beside the second
   * - ``egress-01.tcl``
     - 636e1b9
     - shorter second delay stage on the four egress data lines
   * - ``egress-02.tcl``
     - 1d3a3bf
     - pad drivers and delay stages beside their loads at the tree stage
   * - ``sram-inputs.tcl``
     - a62346e
     - report of slew, driver and driver distance at every SRAM input
   * - ``tree_power.tcl``
     - 5684e8a
     - clock power of the tree stage by buffer type
   * - ``egress-leaves.tcl``
     - 3c28ec0
     - clock arrival at each egress group's registers
   * - ``cts-05-clones.patch``
     - f7e5e64
     - clock-gate copies of at most seven registers, not taken
   * - ``fill-02-nets.tcl``, ``fill-02-shapes.py``
     - fdf0283
     - nets on the paths under a slack limit, with their routed wires
   * - ``fill-02-trim.py``, ``fill-02.sh``
     - fdf0283
     - fill less a keep-away around wires, with its density, then its extraction and func timing
