# Sign-off settings of both configurations
# Modes, port budgets, macros, crossings, inserted scan and the unread inputs, which the release 1.2
# layout and its metal-only revision share.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan ports outside shift
# Once the chains are stitched, scan_in reaches the flops' scan inputs and scan_out leaves the last flop
# in every mode. Scan enable is low in these modes, so the ports carry no data, and the constraints give
# them a short budget on their chain's clock only to keep them timed.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 2.0]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_rst_n", "fs_rst_n"]
modes = ["shift", "capture"]
reason = "test mode takes each reset straight from its port past the synchronizer, and the tester moves resets only while the clocks stand"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n", "fs_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-stage synchronizer and asserted at once, except the core side of the register file, whose two copies (u_clkrst.u_control_reset from ahb_rst_n, u_clkrst.u_regs_core_reset from core_rst_n), and the frame-store relay (u_clkrst.u_fs_reset from fs_rst_n), which take the port at the first stage's data pin and assert through the same two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.request", "u_regs.u_core.acknowledge", "u_regs.u_core.control_ready", "u_regs.u_core.served_tag"]
reason = "the request and acknowledge of the control handshake, the core's ready flag and the tag of the last write that the core carried out each pass a two-stage synchronizer (u_regs.u_request_sync, u_acknowledge_sync, u_core_ready_sync, u_served_tag_sync)"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_core.core_up"]
reason = "the core's out-of-reset flag clears the AHB side's pending access through its own two-stage synchronizer (u_regs.u_core_up_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.request_data", "u_regs.u_ahb.request_type", "u_regs.u_ahb.request_tag"]
reason = "the request word and its tag are held from the request until its acknowledge, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.acknowledge_data"]
to = ["u_regs.u_ahb.ahb_hrdata"]
reason = "the read word is held from the acknowledge until the next request, and the AHB side loads it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the 18 chains are stitched by location after global placement, which rewires scan_in to the first flop of each chain and scan_out from its last"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-aligned 32-bit words, the slave treats SEQ and NONSEQ transfers alike, and no register has bits 31 to 27"

[decks]
extra_rules = false
