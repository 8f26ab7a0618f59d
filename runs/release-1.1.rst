release-1.1: release run, views and BIST on the final netlist of sign-04
========================================================================

Everything here ran in the folder of the signing run sign-04 (a clean
clone of 3ae8ba2) on its build results, after ``make signoff`` had
written the final database, the GDS and the sign-off output
(runs/sign-04.rst).

Release run
-----------

::

   signoff run signoff/daphnite.toml --release --out build/signoff/release -j 6

It ran from 07:44:10 to about 08:35, beside ``make mbist-final`` and
``.ci/run`` on a clean clone of a62346e, with the pending rows of 3ae8ba2
(the own clock-skew row only). Verdict::

   SIGNOFF PASS daphnite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   figures: bench_throughput_pct=100 synth_cells=47749 die_area_um2=6.6564e+06
   core_area_um2=3.3206e+06 cell_area_um2=1.2507e+06 wire_length_um=3.7705e+06
   power_mw=122.46 period_ns=7.407 setup_slack_ns=0.028012 hold_slack_ns=0.096752
   timed_endpoints=66668 exceptions=35 excepted_endpoints=23158 max_delays_ns=7.407

Under the release bars every check passes, the record check included
(16 of 16 figures against the ``runs/signoff.csv`` that sign-04 had just
written). Its DRC notes that the kit's extra rules were not run, since
this is a release of over 10,000 cells; sign-04's own sign-off ran its
DRC with 3 of 3 items passed and no such note. Its electrical check notes
that antenna diodes count as capacitance and not as fanout.

Views and BIST
--------------

``make views`` and ``make mbist-final`` on the same results are recorded
in runs/sign-04.rst: every view built and read back, the pad map and the
chain table of the integration notes matched without a change, and nine
of nine macros pass BIST on the final netlist, with the SRAMs'
clock-to-output at the model's 1.0 ns.

Release 1.1 is therefore the layout of sign-04, rebuilt by
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of
3ae8ba2, then ``make views`` and ``make mbist-final``. Its one open item
is the own target of the Floorplan document for clock skew and insertion
(signoff/pending), which sign-off does not judge.
