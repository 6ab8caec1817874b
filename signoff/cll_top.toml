include = "signoff/cll_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cll_top/1_synth.v"
odb = "build/cll_top/6_final.odb"
gds = "build/cll_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "cll_carrier"
lef = "build/cll_carrier/views/cll_carrier.lef"
gds = "build/cll_carrier/6_final.gds"
lib = { slow = "build/cll_carrier/views/cll_carrier_slow.lib", typical = "build/cll_carrier/views/cll_carrier_typ.lib", fast = "build/cll_carrier/views/cll_carrier_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/cll_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cll_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches on the chain links into and out of the modem and control registers, whose trees meet clk_dsp only through their clock muxes in shift; each is open while its launching clock is low"

[[timing.port]]
name = ["clk_dsp", "clk_bb", "clk_cfg", "rst_dsp_n", "rst_bb_n", "rst_cfg_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["adc_data*", "bb_valid", "bb_iq*", "bb_carrier*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["dac_data*", "adc_phase", "bb_ready", "cfg_ack", "cfg_rdata*", "cfg_irq"]
modes = ["func"]
load_ff = 55

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.579]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.051]
load_ff = 55

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 55

# CLOCK-DOMAIN CROSSINGS
# clk_bb and clk_cfg are asynchronous to clk_dsp; clk_half and clk_qtr are gated copies of clk_dsp and
# belong to it. Each scheme is the specification's (chapter Clocks and resets, and the modem and
# control port sections of the interface).
[[crossing]]
scheme = "synchroniser"
from = ["u_modem_if.g_fifo[*].u_fifo.wr_gray", "u_modem_if.g_fifo[*].u_fifo.wr_binary", "u_modem_if.g_fifo[*].u_fifo.rd_gray", "u_modem_if.g_fifo[*].u_fifo.rd_binary", "u_modem_if.g_stall[*].gray", "u_modem_if.g_stall[*].g_sync[*].u_sync.d", "u_ctrl_if.request", "u_ctrl_if.done", "u_regs.irq"]
reason = "Gray-coded FIFO and stall-count pointers, each bit through two registers (FIFO (computing and electronics), sections Gray code encoding and Address synchronization); synthesis merges the Gray pointer's top bit with the binary count's, so that bit carries the binary register's name, and in this RTL's synthesis bits 1 to 3 of each stall counter's Gray register keep only the name of their output net, the synchronizer's input d. The control port's request and done flags and the interrupt line through two registers each."

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_rstgen.u_stop_sync.meta"]
reason = "rst_dsp_n through a two-register synchronizer that stops the channel-table SRAM one clk_qtr edge before the control reset"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rstgen.u_cfg_sync.stage"]
reason = "rst_cfg_n: asynchronous assertion, release through the two-stage clk_cfg reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_bb_n"]
to = ["u_rstgen.u_bb_sync.stage"]
reason = "rst_bb_n: asynchronous assertion, release through the two-stage clk_bb reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_modem_if.u_rd_reset.q", "u_rstgen.release_q", "u_rstgen.u_bb_sync.stage[1]"]
reason = "a reset on either side of the modem FIFOs and the DSP reset seen by the control port, each through a synchronizer in the receiving domain; the FIFO read sides and the control port's copy of the DSP reset assert and release on their own clock"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_rstgen.u_dsp_sync.stage"]
reason = "rst_dsp_n: asynchronous assertion, release through the two-stage clk_dsp reset synchronizer; its output clears the divider counter through the counter's D input and feeds the release register that waits for a clk_qtr edge"

[[crossing]]
scheme = "qualified"
from = ["u_modem_if.g_fifo[*].u_fifo.memory"]
to = ["u_modem_if.ref_iq"]
reason = "FIFO words, read only at addresses that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_if.bus_addr", "u_ctrl_if.bus_wdata", "u_ctrl_if.bus_write"]
reason = "the control port's held address, data and write flag, loaded only while the request and the synchronized acknowledge are low and used by the clk_qtr side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_if.read_data"]
to = ["u_ctrl_if.cfg_rdata"]
reason = "read data held on the clk_qtr side until the synchronized done flag loads cfg_rdata"

[[crossing]]
scheme = "static"
from = ["u_carrier*.car_status"]
to = ["u_ctrl_if.read_data"]
reason = "car_status[7:4] of each carrier are tied low inside the carrier, so its Liberty view gives them no clock"
