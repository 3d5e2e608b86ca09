# ==============================================================================
# ctb_setup.toml : modes, macros, scan, crossings, power and coverage of ctb
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctb_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join chain segments on different clock branches"

[[allow]]
what   = "unread_input"
names  = ["exp_tkeep[0]"]
reason = "the first byte of a word is always valid, so the byte count of a last word comes from exp_tkeep[3:1]"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_mac_n", "rst_csi_n", "rst_rx_n"]
modes  = ["func"]
reason = "in this mode each reset port reaches only two-stage synchronizers without a reset of their own, which assert and release the reset of every domain that it reaches on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_buffer.read_pair_gray[*]_reg", "u_line_buffer.desc_write_gray[*]_reg", "u_line_buffer.desc_read_gray[*]_reg",
          "u_line_buffer.start_toggle_reg", "u_line_buffer.almost_full_level_reg",
          "u_command_fifo.read_gray[*]_reg", "u_command_fifo.commit_request_reg", "u_command_fifo.commit_ack_reg",
          "u_config_registers.u_map_handshake.request_reg", "u_config_registers.u_map_handshake.ack_reg",
          "u_config_registers.map_valid_reg", "u_status_port.csi_gray[*]_reg", "u_status_port.dropped_gray[*]_reg",
          "u_clock_control.u_gate_unpacker.enable_reg", "u_clock_control.receiver_enable_reg", "u_clock_control.read_active_reg"]
reason = "Gray pointers and counters, the line-start toggle, handshake requests and acknowledges, two level flags and three gate activity levels, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_line_buffer.desc_entries[*]_reg", "u_line_buffer.desc_void[*]_reg"]
reason = "descriptor FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_command_fifo.entries[*][*]_reg", "u_command_fifo.commit_hold[*]_reg"]
reason = "command words and the committed pointer are held from request to acknowledge and read behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_registers.u_map_handshake.snapshot[*]_reg"]
reason = "the map snapshot is held from request to acknowledge and loaded in clk_csi on the synchronized request"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "reset_sync"
text   = ["test_mode ? rst_in_n : sync_stage2"]
reason = "test_mode is high only in scan shift, and the bench runs the functional mode with test_mode tied low"

[[coverage.exclude]]
module = "merge_sequencer"
text   = ["default: begin"]
reason = "phase is only ever loaded with the seven codes of phase_t, so the eighth code of its three bits cannot occur"

[[coverage.exclude]]
module = "csi_lane_aligner"
text   = ["if (skew_count == 2'd3) begin"]
reason = "a lane ends without its sync only if it starts four or more cycles after the other lane, but the PPI rules allow three at most and every packet has bytes on both lanes"
