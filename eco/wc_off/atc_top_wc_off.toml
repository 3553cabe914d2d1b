# Sign-off of release 1.4: the functional ECO CTRL.wc_off on the top of release 1.3
include = ["signoff/atc_top.limits.toml", "flow/atc_top/power_sources.toml"]
design = "eco/wc_off/atc_top_wc_off.json"
patience = 4

# The patched RTL resynthesized, and the ECO's layout (make top-eco-wc-off)
[files]
synth = "build/eco_wc_off/syn/atc_top.v"
def = "build/eco_wc_off/atc_top_wc_off.def"
gds = "build/eco_wc_off/atc_top_wc_off.gds"

# The kit's model ORs writes; this one replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The hardened slice: abstract, layout and one timing view a corner
[[macro]]
name = "atc_slice"
lef = "build/flow_slice/views/atc_slice.lef"
gds = "build/flow_slice/results/asap7/atc_slice/base/6_final.gds"
lib = { slow = "build/flow_slice/views/atc_slice_SS.lib", typical = "build/flow_slice/views/atc_slice_TT.lib", fast = "build/flow_slice/views/atc_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/atc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_top.sdc"]

# Ports that the locked budgets leave out
[[timing.port]]                # scan chains: a fifth of the period each side, in both modes
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                # clock pins: driver only
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "msg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]                # asynchronous reset: bounded by set_max_delay in the SDC
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]                # asynchronous reset of the msg_clk domain: bounded by set_max_delay in the SDC
name = "msg_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

# The functional budgets again in shift mode, where the ports still switch
[[timing.port]]
name = "dma*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ats_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Clock-domain crossings (specification, section Clock-domain crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_cpl_fifo.read_gray", "u_cpl_fifo.write_gray", "u_inv_fifo.read_gray", "u_inv_fifo.write_gray"]
gated_by = ["u_fifo_core_sync.sync_out", "message_fifo_request", "u_fifo_message_sync.sync_out"]
reason = "Gray-coded pointers of the two asynchronous FIFOs, each bit through a two-flop synchronizer into the other clock; each side's synchronizers clear with that side's pointers, on the clk side at the handshake's synchronized request (u_fifo_core_sync.sync_out), on the msg_clk side while neither the request nor its acknowledge is high (specification, section Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.rst_n_sync", "u_core_reset_sync.stage1"]
modes = ["func"]
reason = "rst_n resets the clk domain: asserted asynchronously, released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["msg_rst_n"]
to = ["u_message_reset_sync.rst_n_sync", "u_message_reset_sync.stage1"]
modes = ["func"]
reason = "msg_rst_n resets the msg_clk domain: asserted asynchronously, released through the msg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_message_sync.rst_n_sync", "u_core_reset_message_sync.stage1"]
modes = ["func"]
reason = "rst_n seen in msg_clk: asserted asynchronously, so the message side of both FIFOs closes at once, and released through a msg_clk reset synchronizer (specification, section Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["message_fifo_request", "u_fifo_core_sync.sync_out"]
reason = "four-phase FIFO reset handshake: the message side's request into clk, and the clk side's acknowledge back into msg_clk, each one register through a two-flop synchronizer (specification, section Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_inv_fifo.words"]
to = ["u_inv_ctrl.completion_itag", "u_inv_ctrl.inv_addr", "u_inv_ctrl.inv_global", "u_inv_ctrl.inv_pasid", "u_inv_ctrl.inv_s"]
reason = "invalidation FIFO words (msg_clk) are read in clk only at a read pointer behind the synchronized write pointer, and held until read"

[[crossing]]
scheme = "qualified"
from = ["u_cpl_fifo.words"]
to = ["ats_cpl_itag"]
reason = "completion FIFO words (clk) are read in msg_clk only at a read pointer behind the synchronized write pointer, and held until read"

# Structure: outputs that the AXI protocol of this port fixes, and inputs that
# no translation reads (specification, sections Walker and Entry format)
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_arburst", "m_axi_arlen", "m_axi_arsize"]
reason = "every read is one beat of 8 bytes (arlen 0, arsize 3, arburst INCR) at an 8-byte-aligned table entry, so araddr[2:0] are 0"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[2]", "m_axi_rdata[3]", "m_axi_rdata[4]", "m_axi_rdata[5]", "m_axi_rdata[6]", "m_axi_rdata[8]", "m_axi_rdata[9]", "m_axi_rdata[10]", "m_axi_rdata[11]", "m_axi_rdata[52]", "m_axi_rdata[53]", "m_axi_rdata[54]", "m_axi_rdata[55]", "m_axi_rdata[56]", "m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[66]", "m_axi_rdata[67]", "m_axi_rdata[68]", "m_axi_rdata[69]", "m_axi_rdata[70]", "m_axi_rdata[72]", "m_axi_rdata[73]", "m_axi_rdata[74]", "m_axi_rdata[75]", "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rlast"]
reason = "table-entry bits that the walker ignores in both 64-bit lanes: bits 2 to 6 and 8 to 11 (access flags and software bits) and 52 to 62 (software bits); rlast, since every read is one beat"

# The ECO against the released top: its final layout of release 1.3 is the
# start, and nothing but the change may differ
[frozen]
start = "build/flow_top/atc_top_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_regs.walk_cache_off$_DFFE_PP_"]
reason = "walk_cache_off is the new CTRL.wc_off register, a new sink of the settings clock gate's tree; the new gates and the filler and decap cells removed to make room for them change none of the kept items"

# Size of the change, from its estimate before layout: 24 cells from the edit
# and up to 6 repair buffers on the lookup enable; no start cell removed or
# moved (fillers are not counted); 52 nets with changed pins and two more for
# the repair buffers. The detailed router redraws neighbours' wires too (460
# nets in all in the trial layout), bounded here at ten for each net it routes.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 540
