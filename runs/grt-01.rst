grt-01: global route without overflow
=====================================

Netlist: the RTL of commit a04f131, scan chains stitched, 115 spare
groups (``spares: 115 groups of 8 cells (40 in 4 channels), 2.13% of
43208 cells``), test nets repaired with test_mode free. ``make -f
flow/flow.mk grt`` with NUM_CORES = 8 ran synthesis to global route.

Stages
------

Placement ended at clk_core 0.05 ns after setup repair. The clock tree used
the cts-00 settings: the SRAMs lead their read registers by 0.68 to
0.75 ns, 1,810 hold buffers were added, and the repair ended at
``worst slack max -0.29`` (spi_miso) and ``worst slack min 0.08``.

Global routing converged in five extra iterations, where grt-00 had not
finished its fifth:

::

   Metal2          359985        130636           36.29%             0 /  0 /  0
   Metal3          599620        195967           32.68%             0 /  0 /  0
   Metal4          871796        127649           14.64%             0 /  0 /  0
   Metal5         1022917         97296            9.51%             0 /  0 /  0
   Total          2854318        551548           19.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5185360 um

The flow's repair at global route then added 63 setup buffers, resized 160
cells and added 251 hold buffers. Its antenna pass found 195 violations
and inserted 90 jumpers and 274 diodes, with no violating net left. The
whole step took 10 minutes 46 seconds.

Timing
------

The repair at global route runs with both corners in one session, where
the forwarded clocks mix them. It read the egress ports at -4.68 ns setup
and -4.43 ns hold, which are not real, and could not repair them. One
corner at a time, with placement parasitics on the global-routed database:

.. list-table::
   :header-rows: 1

   * - Group
     - cts stage, slow setup
     - grt stage, slow setup
     - grt stage, fast hold
   * - clk_core
     - 0.210
     - 0.336
     - -0.003 (3 endpoints)
   * - clk_link
     - 1.304
     - 1.308
     - 0.100
   * - eg0_clk to eg3_clk
     - -0.181 to -1.042
     - -0.189 to 0.281
     - 0.196 to 0.300
   * - in0_clk to in3_clk
     - 0.509 to 2.638
     - 0.512 to 2.638
     - 0.099 to 0.108
   * - spi_sclk
     - -0.291
     - -0.291
     - 0.080

The egress ports gained about 0.85 ns at the slow corner, since the repair
sized up their drivers against its mixed-corner figures, and the fast
hold side kept 0.2 ns. Standard cells: 61,015 cells, 1,241,659 um2.

Not checked
-----------

Timing with global-route parasitics at one corner: read_guides gives the
router's guides but no parasitics (GRT-0008), so the table uses placement
parasitics.

Global-route parasitics, measured later
---------------------------------------

``flow/sta_load.tcl`` now estimates parasitics from the global routes
saved in the database (``estimate_parasitics -global_routing``), with the
via resistance of the sign-off extraction. On the same grt-01 database,
slow corner:

::

   sta: 5_1_grt.odb, slow corner, global routing parasitics, propagated clocks
   clk_core                     -0.369        -1.46       12       0.28        0
   spi_sclk                     -0.278       -0.278        1      0.389        0

So clk_core already missed by 0.37 ns at global route, and the placement
figures above hid it. After detailed routing the extracted miss grew to
2.90 ns (signoff-00). On the long nets of those paths the extracted wire
capacitance was 1.5 to 1.75 times the global-route estimate, since the
detailed router detoured them in the congested channel west of the banks,
while over all nets above 0.1 pF the median ratio was 1.12.
