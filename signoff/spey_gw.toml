# ============================================================================
# spey_gw.toml  Sign-off configuration of the spey_gw block
# ============================================================================

include = ["signoff/spey_gw.limits.toml", "signoff/spey_gw.sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/spey_gw.v"
odb   = "build/flow/final/spey_gw.odb"
gds   = "build/flow/final/spey_gw.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/spey_gw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spey_gw_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/spey_gw_capture.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# ============================================================================
# Netlist structure
# ============================================================================

# Word addresses
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the byte offset within a word is not decoded"

# Response codes
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), whose bit 0 is 0"

# Lane K flags
[[allow]]
what   = "constant_output"
names  = ["lane_tx_k[0]"]
reason = "the K flag of a symbol's lower byte is always 0, because only the top byte of a lane word can be a control code"

# ============================================================================
# Scan outputs
# ============================================================================

# This entry must stay ahead of the FIFO entries below. The first entry that
# matches takes a crossing, and FIFO words end some of the chains.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "each scan_out follows the last register of its chain, and the tester reads it only in shift"

# ============================================================================
# Reset release
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n", "lane_rst_n", "rmii_rst_n"]
reason = "each reset port is released through a two-flop reset synchronizer in every domain that it resets"

# ============================================================================
# Lane data-link layer
# ============================================================================

# Pointers and replay toggle
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane.u_*_fifo.wr_gray", "u_lane.u_*_fifo.rd_gray", "u_lane.u_replay_sync.src_toggle"]
reason = "Gray-coded FIFO pointers and the replay toggle, each into a two-flop synchronizer"

# Line states and link up
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane.u_rx.line_request", "u_lane.u_rx.line_acknowledge", "u_lane.u_rx.line_other", "u_lane.u_tx.link_up"]
to     = ["u_lane.u_line_sync.stage1", "u_lane.u_link_up_*_sync.stage1"]
reason = "registered line-state levels and the registered link-up level, each into a two-flop synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_lane.u_*_fifo.storage"]
reason = "a FIFO word is read only while the synchronized write pointer shows it written"

# ============================================================================
# Lane-bound queue
# ============================================================================

# Descriptor and free-page pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_txq.u_*_fifo.wr_gray", "u_lane_txq.u_*_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer"

# Credit levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_txq.credit_lane_q"]
to     = ["u_lane_txq.u_credit_sync.stage1"]
reason = "registered credit level of each VC into a two-flop synchronizer; a stale level only delays a packet"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_lane_txq.u_*_fifo.storage"]
reason = "a FIFO word is read only while the synchronized write pointer shows it written"

# ============================================================================
# RMII MACs
# ============================================================================

# Byte FIFO pointers and transmit done
# The top bit of a Gray pointer equals that of its binary count, and
# synthesis keeps one flop for both under either name. A netlist that keeps
# the binary name needs an entry for that bit (release 1.0's did, for RMII A's
# write pointer); release 2.0's keeps the Gray name, and a name that matches
# nothing fails
[[crossing]]
scheme = "synchroniser"
from   = ["u_rmii_*.u_*_fifo.wr_gray", "u_rmii_*.u_*_fifo.rd_gray", "u_rmii_*.u_tx_done_sync.src_toggle"]
reason = "Gray-coded FIFO pointers and the transmit-done toggle, each into a two-flop synchronizer"


# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_rmii_*.u_*_fifo.storage"]
reason = "a FIFO word is read only while the synchronized write pointer shows it written"

# ============================================================================
# Capture mode
# ============================================================================

# Reset bypass
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctrl_rst_n", "lane_rst_n", "rmii_rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset still through shift and capture"

# Register interface
[[crossing]]
scheme = "other"
from   = ["u_regs.*"]
modes  = ["capture"]
reason = "ctrl and core registers are timed together in functional mode. In capture the ctrl registers run on scan_clk, which the tester pulses only after both core pulses."

# Lane ports
[[crossing]]
scheme = "other"
from   = ["lane_rx_data", "lane_rx_k", "u_lane.u_tx.lane_tx_data", "u_lane.u_tx.lane_tx_k"]
modes  = ["capture"]
reason = "the tester holds the lane inputs still through both lane pulses and strobes the lane outputs on scan_clk after them"

# ============================================================================
# Ports beyond the locked budgets
# ============================================================================

# The interrupt leaves on ctrl_clk like the AXI outputs and takes their budget
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 6.7]

# In the test modes every functional port is driven and strobed by the tester
# against scan_clk. Inputs change 5 to 10 ns after its edge at the pin, which
# with the trees' mean arrival of up to 3.5 ns is at least 6.5 ns before the
# registers' next edge, and outputs are strobed 10 ns before the next edge.
[[timing.port]]
name = ["s_axi_*", "irq", "lane_rx_data*", "lane_rx_k*", "lane_tx_data*", "lane_tx_k*", "lane_tx_fwd_clk", "rmii_*", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [5.0, 6.5]
output_ns = [3.5, 10.0]
