include = "signoff/usb4_tl.limits.toml"
design = "designs/usb4_tl.json"
patience = 4

[vars]
layout = "final"                     # -D layout=placed judges the placed database while working
build = "build"                      # -D build=DIR judges a build made in another folder

[files]
synth = "$build/usb4_tl/synth.v"
def = "$build/usb4_tl/$layout.def"
gds = "$build/usb4_tl/final.gds"

# memories and the lane partition
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "tl_lane"
lef = "$build/tl_lane/views/tl_lane.lef"
gds = "$build/tl_lane/final.gds"
lib = { slow = "$build/tl_lane/views/tl_lane_SS.lib", typical = "$build/tl_lane/views/tl_lane_TT.lib", fast = "$build/tl_lane/views/tl_lane_FF.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/usb4_tl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usb4_tl.shift.sdc"]

[timing]
max_delay_ns = 0.9                   # every crossing and reset bound

# tester budgets in scan shift, derived in doc/constraints.rst
[[timing.port]]
name = ["phy_rx_*", "ad_*", "reg_*", "scan_in*"]
modes = ["shift"]
input_ns = [2.0, 4.0]

[[timing.port]]
name = ["phy_tx_*", "ad_*", "reg_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL passes the partitions' chains to their scan_en gates and ties the inputs of the top's own chain gates low"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_reset_sync_core.meta", "u_reset_sync_core.rst_n_out", "u_reset_sync_cfg.meta", "u_reset_sync_cfg.rst_n_out"]
modes = ["func"]
reason = "the core and register resets are asserted at once and released through their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_reset_sync_core.meta", "u_reset_sync_core.rst_n_out", "u_reset_sync_cfg.meta", "u_reset_sync_cfg.rst_n_out"]
modes = ["shift"]
reason = "the reset synchronizers are off the chains and keep their reset in shift"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "tx_rst_n_*"]
to = ["u_lane_*.core_rst_n", "u_lane_*.rx_rst_n", "u_lane_*.tx_rst_n"]
reason = "the resets go straight to the partitions, which synchronize them in u_reset_sync_core, u_reset_sync_rx and u_reset_sync_tx and are signed off at their own level"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request", "u_regs.core_ack", "u_regs.core_busy"]
to = ["u_regs.u_sync_request.meta", "u_regs.u_sync_ack.meta", "u_regs.u_sync_busy.meta"]
reason = "request and acknowledge levels of the four-phase register handshake, and the level that holds a new request while the core side is busy"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_index", "u_regs.request_data"]
to = ["u_regs.access_write", "u_regs.access_index", "u_regs.access_data"]
reason = "the request payload is held from before the request rises until it is acknowledged, and clk_core takes it when u_regs.u_sync_request first shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.reg_rdata"]
reason = "the read data is held while acknowledged, and cfg_clk takes it when u_regs.u_sync_ack first shows the acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a top scan chain passes from one clock tree to another; transparent while scan_clk is low, they give the next tree's first flop half a shift period of hold"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits select no register and are not read (Interface of usb4_tl, register port)"
