include = "signoff/tl_lane.limits.toml"
design = "designs/tl_lane.json"

[vars]
layout = "final"                     # -D layout=placed judges the placed database while working

[files]
synth = "build/tl_lane/synth.v"
def = "build/tl_lane/$layout.def"
gds = "build/tl_lane/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tl_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl_lane.shift.sdc"]

[timing]
max_delay_ns = 0.9                   # every crossing and reset bound

# port budgets, derived from the top's in doc/constraints.rst
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["phy_rx_data*"]
modes = ["func"]
input_ns = [-0.05, 1.32]
against = "pin"

[[timing.port]]
name = ["phy_rx_data*"]
modes = ["shift"]
input_ns = [2.0, 4.35]
against = "pin"

[[timing.port]]
name = ["phy_tx_data*"]
modes = ["func"]
output_ns = [0.0, 1.7]

[[timing.port]]
name = ["phy_tx_data*"]
modes = ["shift"]
output_ns = [-0.04, 2.1]

[[timing.port]]
name = ["core_rx_read", "core_tx_valid", "core_tx_first", "core_tx_ctrl", "core_tx_data*", "lane_fec_enable"]
input_ns = [-0.03, 0.565]

[[timing.port]]
name = ["core_rx_written", "core_rx_valid", "core_rx_first", "core_rx_ctrl", "core_rx_data*", "core_tx_credit",
        "lane_rx_ready", "lane_tx_ready", "lane_corrected", "lane_uncorrectable", "lane_overflow"]
output_ns = [-0.05, 0.565]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.05, 0.565]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [1.95, 5.05]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.04, 3.05]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
to = ["u_reset_sync_core.meta", "u_reset_sync_core.rst_n_out", "u_reset_sync_rx.meta", "u_reset_sync_rx.rst_n_out",
      "u_reset_sync_tx.meta", "u_reset_sync_tx.rst_n_out"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
to = ["u_reset_sync_core.meta", "u_reset_sync_core.rst_n_out", "u_reset_sync_rx.meta", "u_reset_sync_rx.rst_n_out",
      "u_reset_sync_tx.meta", "u_reset_sync_tx.rst_n_out"]
modes = ["shift"]
reason = "the reset synchronizers are off the chains and keep their reset in shift"

# gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_fifo.write_gray", "u_deskew_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
to = ["u_deskew_fifo.u_sync_write_pointer.meta", "u_deskew_fifo.u_sync_read_pointer.meta",
      "u_tx_fifo.u_sync_write_pointer.meta", "u_tx_fifo.u_sync_read_pointer.meta"]
reason = "Gray-coded fifo pointers, one bit changing per block, each bit in its own two-stage chain"

# link state of the reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_fifo.u_link_rx.armed", "u_deskew_fifo.u_link_rx.linked", "u_tx_fifo.u_link_tx.armed",
        "u_tx_fifo.u_link_tx.linked", "u_deskew_fifo.u_link_core.core_up", "u_tx_fifo.u_link_core.core_up"]
to = ["u_deskew_fifo.u_link_core.u_sync_lane_state.meta", "u_tx_fifo.u_link_core.u_sync_lane_state.meta",
      "u_deskew_fifo.u_link_rx.u_sync_core_up.meta", "u_tx_fifo.u_link_tx.u_sync_core_up.meta"]
reason = "level flags of the reset handshake; the core side waits one stage more than the pointers before acting on them"

# status and configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_pulse_sync_corrected.toggle", "u_pulse_sync_uncorrectable.toggle", "u_pulse_sync_overflow.toggle",
        "fec_enable_core"]
to = ["u_pulse_sync_corrected.u_sync_toggle.meta", "u_pulse_sync_uncorrectable.u_sync_toggle.meta",
      "u_pulse_sync_overflow.u_sync_toggle.meta", "u_sync_fec_enable.meta"]
reason = "toggles for the status pulses, and the static fec enable"

# fifo entries
[[crossing]]
scheme = "qualified"
from = ["u_deskew_fifo.g_entry*.content"]
to = ["u_deskew_fifo.read_buffer"]
reason = "a deskew entry is read only after its write has moved the write pointer through u_deskew_fifo.u_sync_write_pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry*.content", "u_tx_fifo.g_entry*.ctrl"]
to = ["u_tx_fifo.read_payload", "u_tx_fifo.read_ctrl"]
reason = "a transmit entry is read only after its write has moved the write pointer through u_tx_fifo.u_sync_write_pointer"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another; transparent while scan_clk is low, they give the next tree's first flop half a shift period of hold"
