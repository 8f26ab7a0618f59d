release-1.0: release run, views and BIST on the final netlist of sign-01
=======================================================================

Everything here ran in the folder of the signing run sign-01 (a clean
clone of 38a99fe) on its build results, after ``make signoff`` had
written the final database, the GDS and the sign-off output.

Release run
-----------

::

   signoff run signoff/daphnite.toml --release --out build/signoff/release -j 6

It ran from 14:26 to 15:20, beside the last hour of sign-01's own
sign-off and project checks, with the pending rows of 38a99fe. Verdict::

   SIGNOFF FAIL daphnite (not signed off): 26 passed; failed: slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars an open item fails, so slack fails on the one miss
of sign-01, eg3_frame output setup at -0.099 ns at the slow corner in
func and mbist. clocks and electrical fail, as in sign-01, only on pending
rows under which nothing fails; every item of both passed. The record
check passed 16 of 16 figures against the ``runs/signoff.csv`` that sign-01
had just written. Its DRC left out the kit's extra rule decks, which it
does not run at a release of over 10,000 cells; sign-01's own sign-off ran
them, and they passed.

Views
-----

``make views-chains`` rewrote the scan chain table of the integration
notes from sign-off's final netlist (16 chains, 10,117 flip-flops), and
``make views`` built and read back every view::

   views_manifest: sign-off FAIL judged 6_final.odb, 6_final.gds
   views: read .../build/views/daphnite.gds, top cell daphnite of 353 cells, 57 layers, 2580 um square, seal ring and fill on 9 layers
   views: read daphnite.lef, 2580.0 um square, 66 pins with 80 shapes for 66 ports
   views: read daphnite.pg.v, 61609 instances, 66 ports, supply pins VDD 61543, VSS 61534, IOVDD 66, IOVSS 66
   views: read daphnite_slow.lib, 42 ports, clocks clk_core, clk_link, in0_clk, in1_clk, in2_clk, in3_clk, spi_sclk, 132 path ends
   views: read daphnite_typ.lib, 42 ports, ...
   views: read daphnite_fast.lib, 42 ports, ...
   views: read daphnite.v, daphnite_slow.spef and daphnite_func.sdc
   views: read daphnite.v, daphnite_typ.spef and daphnite_func.sdc
   views: read daphnite.v, daphnite_fast.spef and daphnite_func.sdc
   views: read daphnite.v, daphnite_typ.spef and daphnite_mbist.sdc
   views: read daphnite.v, daphnite_typ.spef and daphnite_shift.sdc
   views: read daphnite.v, daphnite_typ.spef and daphnite_capture.sdc
   pad_map: PASS 80 pads (20 west, 20 south, 20 east, 20 north) match doc/integration.rst
   views_chains: PASS 16 chains, 10117 flip-flops, match doc/integration.rst

The pad map of the integration notes matched the final database without
a change.

BIST on the final netlist
-------------------------

``make mbist-final`` ran the bench's BIST run in Icarus on the final
netlist with SDF delays of the slow corner from sign-off's extraction::

   mbist-final: SDF delays of the slow corner on 54328 of 59488 cells; no timing arc: 4 sg13g2_IOPadIOVdd, 4 sg13g2_IOPadIOVss, 5 sg13g2_IOPadVdd, 5 sg13g2_IOPadVss, 4975 sg13g2_tiehi, 158 sg13g2_tielo
   mbist-final: NOT from the SDF: the 9 SRAMs, whose clock-to-output stays at the model's 1.0 ns (the slow-corner access time is about 5.2 ns), because Icarus cannot match an IOPATH to their bus paths
   mbist-final: BIST from 8950.5 ns, done seen at 32950.5 ns after 8 polls
     pass    bit 0  output 0 bank 0    u_core.g_output[0].u_output.u_bank_0.u_macro
     pass    bit 1  output 0 bank 1    u_core.g_output[0].u_output.u_bank_1.u_macro
     pass    bit 2  output 1 bank 0    u_core.g_output[1].u_output.u_bank_0.u_macro
     pass    bit 3  output 1 bank 1    u_core.g_output[1].u_output.u_bank_1.u_macro
     pass    bit 4  output 2 bank 0    u_core.g_output[2].u_output.u_bank_0.u_macro
     pass    bit 5  output 2 bank 1    u_core.g_output[2].u_output.u_bank_1.u_macro
     pass    bit 6  output 3 bank 0    u_core.g_output[3].u_output.u_bank_0.u_macro
     pass    bit 7  output 3 bank 1    u_core.g_output[3].u_output.u_bank_1.u_macro
     pass    bit 8  slice table        u_core.u_assigner.u_table.u_macro
   PASS  mbist-final: 9 of 9 macros pass, BIST_STATUS 41ff, slow-corner SDF on every timed standard cell and pad, SRAM access time from the model

The SRAMs are the kit's Verilog models (RM_IHPSG13_1P_256x64_c2_bm_bist,
RM_IHPSG13_1P_256x32_c2_bm_bist and the behavioural core model, without
FUNCTIONAL), a behavioural array behind the model's specify paths. Their
clock-to-output stays at the model's 1.0 ns, so the SRAM read timing of
this run is an estimate; the read paths are timed by the sign-off at the
slow corner's 5.2 ns access time.
