fill-01: timing with the fill in, on the first route of the repaired RTL
=========================================================================

The margin of 0.1 ns setup and 0.05 ns hold that the ECO keeps is meant to
cover fill and antenna repair, and was never rechecked: sign-off extracts
6_final.odb, which holds no fill, and the fill exists only in the GDS. The
new own check ``fill-timing`` (scripts/fill_timing.sh) reads the fill
boxes of the top cell of 6_final.gds, puts them on a grounded special net
in a copy of 6_final.odb, extracts that copy and the plain database with
the sign-off via resistances, scales the capacitance per corner as the
flow does, and times every mode at the slow and fast corners on both, the
egress outputs against their forwarded clocks included. OpenRCX counts a
shape only on a power or ground net, so floating fill is taken as grounded,
which overstates its coupling.

Layout
------

No signed layout of the repaired RTL exists yet, so the check was tried on
a trial layout: ``make final THREADS=14`` on a copy of the working tree
whose RTL and flow equal 5bfb51a, run beside other jobs and stopped after
detailed routing. The flow's final steps (final report, seal ring, the
kit's fill and gds_fill.py) were then run on its first route, before any
ECO round. Its timing is therefore not closed. Only the change that the
fill makes is a result here.

Results
-------

The fill gives 93,987 to 360,198 boxes on each of Metal1 to Metal5 and
about 23,000 on each top metal. Extracted capacitance of the 56,322 nets
rises from 565.33 to 648.11 pF (+14.6%), and clock nets rise most::

  fill-timing: clknet_1_1_0_u_core\.g_output\[0\]\.u_egress\.clk_regs 359.7 fF without fill, 468.3 fF with (+30.2%)
  fill-timing: clknet_1_0_0_clk_core_core_regs 342.7 fF without fill, 444.4 fF with (+29.7%)

.. list-table:: Worst slack in ns, with fill (without fill)
   :header-rows: 1
   :widths: 12 10 20 20 19 19

   * - Mode
     - Corner
     - Setup
     - Hold
     - Egress setup
     - Egress hold
   * - func, mbist
     - slow
     - -1.283 (-0.749)
     - +0.106 (+0.150)
     - +0.052 (+0.139)
     - +1.161 (+1.143)
   * - func, mbist
     - fast
     - +1.939 (+1.968)
     - -0.143 (-0.090)
     - +1.939 (+1.968)
     - +0.174 (+0.170)
   * - shift
     - slow
     - +1.206 (+1.388)
     - -2.228 (-1.963)
     - +17.501 (+18.098)
     - +7.286 (+7.024)
   * - shift
     - fast
     - +5.458 (+5.538)
     - -1.059 (-0.944)
     - +23.983 (+24.285)
     - +2.862 (+2.749)
   * - capture
     - slow
     - +1.206 (+1.389)
     - -1.242 (-1.027)
     - +17.501 (+18.098)
     - +7.286 (+7.024)
   * - capture
     - fast
     - +5.458 (+5.538)
     - -0.789 (-0.678)
     - +23.983 (+24.285)
     - +2.862 (+2.749)

The check ended ``FAIL fill-timing: 16 negative slacks, first setup
-1.2830 ns at u_core.u_assigner.read_header[31]$_DFF_PN0_/D, func, slow,
with fill`` in 6 minutes 36 seconds at six sessions. The misses without fill
are those of a route that no ECO has repaired (the test-mode hold is
repaired only in the ECO). The fill costs the worst functional setup
0.534 ns and the egress setup 0.087 ns, so a layout that the ECO closes
with the 0.1 ns margin is expected to miss with the fill in, unless the ECO
times with the fill or keeps a larger margin. This is listed in
signoff/pending.

The same check on a copy of the GDS with the fill datatype cleared on every
metal (tests/cases/fill_removed.py) stopped with ``FAIL fill-timing:
nofill.gds holds no Metal1 fill``, exit status 1.

Other findings of the trial
---------------------------

Detailed routing took 2:05:16, with other jobs beside it. After the first
route, each of five antenna repair passes left one violation and routed
again (net19398 to _61396_/B1, Metal2 cumulative ratio 422 against 200), so
most of the time went to those passes. sign-08's detailed routing also took
11 minutes longer than sign-06's, which may have the same cause (not read).
Global routing inserted 567 hold buffers (sign-08: 355). Its repair log
names an ingress data_in register as the worst endpoint at every step, but
the buffers drive mostly scan inputs and gate inputs elsewhere, read in
sign-10, which repeated this global route (runs/sign-10.rst).
