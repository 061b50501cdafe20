[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clocks, resets, test inputs, and the stream ports in the mode that has no budget of its own
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# register port handshake: one level each way, each into a sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_front.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge levels between clk_reg and clk_core"

# access held in clk_reg while the request is up, read data held in clk_core while the acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_front.hold_address", "u_front.hold_write", "u_front.hold_data"]
reason = "held stable from before the request rises until the core has acknowledged, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held stable while the acknowledge is up, and captured only after the synchronized acknowledge"

# asynchronous resets, released through reset_sync in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.released", "u_core_reset.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.released", "u_reg_reset.stage"]
modes = ["func"]
reason = "the register port reset is asserted asynchronously and released by its reset synchronizer"

# In shift the test bypass takes each raw reset past its synchronizer to every flop of its
# domain. The tester holds both resets inactive through shift and capture, and moves them
# only with the clocks stopped.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "reset synchronizers bypassed in test mode; both resets are held inactive while the tester clocks the block"
