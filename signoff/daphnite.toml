include = "signoff/daphnite.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/daphnite/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/daphnite/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/daphnite/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "flow/sdc/func_scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc", "flow/sdc/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[power]
workload = "test=bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_link_n", "rst_spi_n"]
reason = "in test mode the synchronizers are bypassed and the reset pads drive every flip-flop directly, timed against clk_core by the capture constraints"

[[crossing]]
scheme = "synchroniser"
from = ["eg*_credit"]
to = ["u_core.g_output[*].u_credit_sync.u_sync.stage1"]
reason = "credit returns are asynchronous toggles from the receiver, one credit per edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_input[*].u_fifo.rd_gray", "u_core.g_input[*].u_fifo.wr_gray", "u_core.g_input[*].u_ingress.active", "u_core.g_input[*].u_ingress.drop_binary", "u_core.g_input[*].u_ingress.drop_gray", "u_core.g_output[*].u_egress.begun_toggle", "u_core.g_output[*].u_fifo.rd_gray", "u_core.g_output[*].u_fifo.wr_gray", "u_core.u_clock_reset.u_core_datapath_reset.stage2", "u_core.u_spi_slave.bist_toggle", "u_core.u_spi_slave.config_toggle", "u_core.u_spi_slave.read_toggle", "u_core.u_status.read_ack_toggle"]
reason = "Gray-coded FIFO pointers and drop counts with the active flag that masks them, and single-bit toggles and levels that change once per handshake or once per slice"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_spi_n"]
to = ["u_core.u_clock_reset.u_spi_reset.stage1", "u_core.u_clock_reset.u_spi_reset.stage2"]
reason = "reset pad, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_link_n"]
to = ["u_core.u_clock_reset.u_credit_reset.stage1"]
reason = "reset pad, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_core_n"]
to = ["u_core.u_clock_reset.u_core_datapath_reset.stage1", "u_core.u_clock_reset.u_core_reset.stage1"]
reason = "reset pad, asserted and released on clk_core through two stages, so that no register of another reset domain in clk_core sees an asynchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_spi_n"]
to = ["u_core.u_clock_reset.u_config_reset.stage1"]
reason = "reset pad, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_link_n"]
to = ["u_core.u_clock_reset.g_in_reset[*].u_in_reset.stage1", "u_core.u_clock_reset.g_in_reset[*].u_in_reset.stage2", "u_core.u_clock_reset.u_link_reset.stage1", "u_core.u_clock_reset.u_link_reset.stage2", "u_core.u_clock_reset.u_link_credit_reset.stage1", "u_core.u_clock_reset.u_link_credit_reset.stage2"]
reason = "reset pad, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["u_core.g_*.u_fifo.rd_active"]
reason = "a FIFO side's out-of-reset flag, which clears the far side through its synchronizer; synthesis merges each write-side flag (wr_active) with a register of the same clock and reset, the ingress unit's active flag (a synchroniser entry) on the input side and input FIFO 0's rd_active on the output side, so only rd_active names are left"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.read_address"]
to = ["u_core.u_status.read_data"]
reason = "held by the SPI slave from the request toggle until the acknowledge, so it is stable when the synchronized request loads the snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.assign_mode", "u_core.u_spi_slave.credit_init01", "u_core.u_spi_slave.credit_init23", "u_core.u_spi_slave.timeout"]
to = ["u_core.u_status.config_core"]
reason = "configuration registers held between writes; the core copy loads them whole on the synchronized write toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_status.read_data"]
to = ["u_core.u_spi_slave.shift"]
reason = "snapshot held in clk_core from the request until the next request; the SPI slave loads it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_output[*].u_fifo.g_entry[*].entry"]
to = ["u_core.g_output[*].u_fifo.rd_data"]
reason = "FIFO storage written before the Gray write pointer that announces it passes the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_input[*].u_fifo.g_entry[*].entry"]
to = ["u_core.g_input[*].u_fifo.rd_data"]
reason = "FIFO storage written before the Gray write pointer that announces it passes the synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments clocked on different edges or branches"

[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds test_mode low"

[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "every output is an sg13g2_IOPadOut30mA, whose delay tables reach 30 pF (the 16 mA pad's reach 15 pF), and the board's 10 pF lies within them; the pad pin's Liberty limits (2.63 pF at the slow corner) stop below any board load"
