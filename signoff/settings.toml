# Tuxford-SRU sign-off settings of the project, shared by the configurations

# corners, with the seven-layer RC rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7/rcx_patterns.rules"

# seven-layer platform built by the technology set-up
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# outputs that the AXI rules of the interface fix
[[allow]]
what = "constant_output"
names = ["axi_rd_araddr[0]", "axi_rd_araddr[1]", "axi_rd_araddr[2]", "axi_rd_araddr[3]", "axi_rd_arburst", "axi_rd_arsize", "axi_rd_arlen[0]", "axi_rd_arlen[2]", "axi_rd_arlen[3]", "axi_rd_arlen[4]", "axi_rd_arlen[5]", "axi_rd_arlen[6]", "axi_rd_arlen[7]", "axi_wr_awaddr[0]", "axi_wr_awaddr[1]", "axi_wr_awaddr[2]", "axi_wr_awaddr[3]", "axi_wr_awburst", "axi_wr_awsize", "axi_wr_awlen[0]", "axi_wr_awlen[2]", "axi_wr_awlen[3]", "axi_wr_awlen[4]", "axi_wr_awlen[5]", "axi_wr_awlen[6]", "axi_wr_awlen[7]"]
reason = "every burst is INCR of 8-byte beats with two or four beats, and every row starts on a 16-byte boundary, so these bits never change"

[[allow]]
what = "unread_input"
names = ["axi_rd_rlast"]
reason = "read beats are counted from arlen, so rlast carries nothing new"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["fabric_ready", "u_axi_read_master.error_toggle", "u_axi_write_master.done_toggle", "u_axi_write_master.error_toggle", "u_read_fifo.read_gray", "u_read_fifo.write_gray", "u_read_request.acknowledge_toggle", "u_read_request.request_toggle", "u_write_fifo.read_gray", "u_write_fifo.write_gray", "u_write_request.acknowledge_toggle", "u_write_request.request_toggle"]
reason = "ready report, error and done toggles, Gray pointers and request toggles, each through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_running_sync.stage", "u_fabric_running_sync.stage"]
reason = "each domain sees the other's reset through a two-stage synchronizer, on assertion and on release"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_core_running_sync.stage", "u_fabric_reset_sync.stage"]
reason = "the fabric reset clears its own reset synchronizer, and with its registered copy the fabric-side synchronizer of the core's state"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_fabric_ready_sync.stage", "u_fabric_running_sync.stage"]
reason = "the core reset clears its own reset synchronizer, and with its registered copy the core-side synchronizers of the fabric's state"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_fabric_reset_sync.stage[1]"]
reason = "synchronized resets that, with their registered copies, clear the synchronizers of the other domain's state, and through them those of the FIFOs, the request crossings and the events"

[[crossing]]
scheme = "qualified"
from = ["u_read_request.held_payload", "u_write_request.held_payload"]
to = ["u_read_request.destination_payload", "u_write_request.destination_payload"]
reason = "request payloads are held until acknowledged and taken only after their request toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
to = ["core_logic_reset", "fabric_logic_reset"]
reason = "the registered copy of each synchronized reset may resolve a cycle late on assertion, which the 16-cycle minimum reset covers; its release comes synchronously from the second synchronizer stage"
