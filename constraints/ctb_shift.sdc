# =============================================================================
# ctb_shift.sdc : ctb scan shift mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
# The tester drives all three clock ports at 25 MHz, so the names stay those
# of the functional mode.
create_clock -name clk_mac -period 40.0 [get_ports clk_mac]
create_clock -name clk_csi -period 40.0 [get_ports clk_csi]
create_clock -name clk_rx  -period 40.0 [get_ports clk_rx]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Resets bypassed, macros off
set_case_analysis 1 [get_ports test_mode]
# Scan path on, gates open
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Environment
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Ports
# =============================================================================
# Every port takes a quarter of the 40 ns period each way, against the mean
# arrival of the clock of its own domain. scan_en and test_mode count as
# clk_mac inputs, and their paths into the other domains are bounded below.
set mac_outside [at_mean_arrival clk_mac]
set csi_outside [at_mean_arrival clk_csi]
set rx_outside  [at_mean_arrival clk_rx]

set mac_inputs [get_ports {pcs_tx_hold exp_tdata[*] exp_tkeep[*] exp_tlast exp_tvalid ptp_time[*] sts_addr[*]
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en test_mode}]
set mac_outputs [get_ports {pcs_txd[*] pcs_tx_en pcs_tx_er exp_tready sts_rdata[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set csi_inputs  [get_ports {ppi_data[*] ppi_valid[*] ppi_active[*] ppi_sync[*] scan_in[6]}]
set csi_outputs [get_ports scan_out[6]]
set rx_inputs   [get_ports {cfg_rxd[*] cfg_rx_dv cfg_rx_er scan_in[7]}]
set rx_outputs  [get_ports scan_out[7]]

set_input_delay  {*}$mac_outside -max 10.0 $mac_inputs
set_input_delay  {*}$mac_outside -min 0.0  $mac_inputs
set_output_delay {*}$mac_outside -max 10.0 $mac_outputs
set_output_delay {*}$mac_outside -min 0.0  $mac_outputs

set_input_delay  {*}$csi_outside -max 10.0 $csi_inputs
set_input_delay  {*}$csi_outside -min 0.0  $csi_inputs
set_output_delay {*}$csi_outside -max 10.0 $csi_outputs
set_output_delay {*}$csi_outside -min 0.0  $csi_outputs

set_input_delay  {*}$rx_outside -max 10.0 $rx_inputs
set_input_delay  {*}$rx_outside -min 0.0  $rx_inputs
set_output_delay {*}$rx_outside -max 10.0 $rx_outputs
set_output_delay {*}$rx_outside -min 0.0  $rx_outputs

# =============================================================================
# Resets
# =============================================================================
# The tester holds the resets off while it shifts. Their assertion is still
# bounded by the period, and its hold check is cut.
set reset_inputs [get_ports {rst_mac_n rst_csi_n rst_rx_n}]
set_max_delay 40.0 -ignore_clock_latency -from $reset_inputs
# Reset ports, no hold check
set_false_path -hold -from $reset_inputs

# =============================================================================
# Clock domain crossings
# =============================================================================
# No chain crosses a domain. Functional crossings that scan_en does not
# block stay bounded by the destination period, with hold cut.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_csi clk_rx}] -to [get_clocks clk_mac]
# No hold check into clk_mac
set_false_path -hold -from [get_clocks {clk_csi clk_rx}] -to [get_clocks clk_mac]

# Crossings out of clk_mac
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks {clk_csi clk_rx}]
# No hold check out of clk_mac
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks {clk_csi clk_rx}]
