# =============================================================================
# ctb_func.sdc : ctb functional mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

# Sign-off and the view sessions name the corner. The flow loads slow and
# fast together and names none.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "both"}]

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_mac -period 8.0   [get_ports clk_mac]
create_clock -name clk_csi -period 10.0  [get_ports clk_csi]
create_clock -name clk_rx  -period 7.999 [get_ports clk_rx]

set_clock_uncertainty -setup 0.24 [get_clocks {clk_mac clk_rx}]
set_clock_uncertainty -setup 0.30 [get_clocks clk_csi]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins stay at their functional values in sign-off. The flow sets
# flow_test_pins_free so that the shift paths get hold repair as well.
if {![info exists ::flow_test_pins_free]} {
    # Scan off, resets synchronized
    set_case_analysis 0 [get_ports test_mode]
    # Clock gates follow enables
    set_case_analysis 0 [get_ports scan_en]
}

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
# clk_mac: PCS byte lane
# =============================================================================
# The PCS delays are taken against the pin. The PCS clocks its flops 2.4 ns
# after the pin at the slow corner and at the port flops' mean arrival at the
# fast and typical corners, and both hold sides are taken from that edge. An
# output must not change before it, so its minimum delay is the edge's time,
# never later than the pin. The typical corner once fell to the flow's branch
# below, which put its edge at 2.29 ns, 0.69 ns after the port flops
# (run r16).
set pcs_inputs  [get_ports pcs_tx_hold]
set pcs_outputs [get_ports {pcs_txd[*] pcs_tx_en pcs_tx_er}]

# Mean clock arrival of the 11 port flops, by the same midway rule as
# mean_clock_arrival, and 0 before the tree. The readback of the block's own
# Liberty model sees the flops inside one cell, whose port figures do not
# depend on this edge, and takes the mean arrival there.
proc pcs_port_edge {corner inputs outputs} {
    set names {}
    foreach flop [concat [get_fanin -to $outputs -startpoints_only -only_cells] \
                         [get_fanout -from $inputs -endpoints_only -only_cells]] {
        lappend names [get_full_name $flop]
    }

    set names [lsort -unique $names]
    if {[llength $names] == 1 && [get_property [get_cells [lindex $names 0]] ref_name] eq "ctb"} {
        return [mean_clock_arrival clk_mac $corner]
    }

    lassign [::clock_arrival::measure clk_mac] name pins means
    if {![dict size $means]} {
        return 0.0
    }
    if {[dict size $means] == 1} {
        set corner [lindex [dict keys $means] 0]
    }

    set times {}
    dict for {pin corners} $pins {
        if {[sta::get_full_name [$pin instance]] in $names} {
            lappend times [dict get $corners $corner]
        }
    }
    if {[llength $times] != 11} {
        error "pcs_port_edge: [llength $times] PCS port flops found, 11 expected"
    }
    return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Before the tree the port flops are clocked at the pin, and so is the PCS
set pcs_slow_edge [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 2.4 : 0.0}]

if {$corner_role eq "slow"} {
    set_input_delay  -clock clk_mac -max 7.6 $pcs_inputs
    set_input_delay  -clock clk_mac -min 2.4 $pcs_inputs
    set_output_delay -clock clk_mac -max 2.8 $pcs_outputs
    set_output_delay -clock clk_mac -min [expr {-$pcs_slow_edge}] $pcs_outputs
} elseif {$corner_role in {fast typical}} {
    set pcs_edge [expr {max(0.0, min(2.4, [pcs_port_edge $corner_role $pcs_inputs $pcs_outputs]))}]
    set_input_delay  -clock clk_mac -max 7.6 $pcs_inputs
    set_input_delay  -clock clk_mac -min $pcs_edge $pcs_inputs
    set_output_delay -clock clk_mac -max 2.8 $pcs_outputs
    set_output_delay -clock clk_mac -min [expr {-$pcs_edge}] $pcs_outputs
} else {
    # The flow loads both corners, and one set of delays serves both. They
    # are taken from the register at the tree's mean and moved back by that
    # register's slow latency, so every side is exact at the slow corner and
    # follows the tree at the fast one.
    set pcs_reference [at_mean_arrival clk_mac]
    set pcs_shift     [mean_clock_arrival clk_mac slow]
    set_input_delay  {*}$pcs_reference -max [expr {7.6 - $pcs_shift}] $pcs_inputs
    set_input_delay  {*}$pcs_reference -min [expr {2.4 - $pcs_shift}] $pcs_inputs
    set_output_delay {*}$pcs_reference -max [expr {2.8 + $pcs_shift}] $pcs_outputs
    set_output_delay {*}$pcs_reference -min [expr {$pcs_shift - $pcs_slow_edge}] $pcs_outputs
}

# =============================================================================
# clk_mac: express stream, gPTP time and status
# =============================================================================
set mac_outside [at_mean_arrival clk_mac]

set north_inputs  [get_ports {exp_tdata[*] exp_tkeep[*] exp_tlast exp_tvalid ptp_time[*] sts_addr[*]}]
set north_outputs [get_ports {exp_tready sts_rdata[*]}]

set_input_delay  {*}$mac_outside -max 4.0 $north_inputs
set_input_delay  {*}$mac_outside -min 0.0 $north_inputs
set_output_delay {*}$mac_outside -max 4.0 $north_outputs
set_output_delay {*}$mac_outside -min 0.0 $north_outputs

# =============================================================================
# clk_csi: CSI-2 PPI
# =============================================================================
set csi_outside [at_mean_arrival clk_csi]

set ppi_inputs [get_ports {ppi_data[*] ppi_valid[*] ppi_active[*] ppi_sync[*]}]

set_input_delay {*}$csi_outside -max 4.5 $ppi_inputs
set_input_delay {*}$csi_outside -min 0.0 $ppi_inputs

# =============================================================================
# clk_rx: configuration byte stream
# =============================================================================
set rx_outside [at_mean_arrival clk_rx]

set cfg_inputs [get_ports {cfg_rxd[*] cfg_rx_dv cfg_rx_er}]

set_input_delay {*}$rx_outside -max 4.4 $cfg_inputs
set_input_delay {*}$rx_outside -min 0.0 $cfg_inputs

# =============================================================================
# Test ports
# =============================================================================
# A quarter of each clock's period is left to the chip's scan pads. Chains 0
# to 5 run on clk_mac, chain 6 on clk_csi and chain 7 on clk_rx.
set_input_delay  {*}$mac_outside -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$mac_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$mac_outside -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$mac_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$csi_outside -max 2.5 [get_ports scan_in[6]]
set_input_delay  {*}$csi_outside -min 0.0 [get_ports scan_in[6]]
set_output_delay {*}$csi_outside -max 2.5 [get_ports scan_out[6]]
set_output_delay {*}$csi_outside -min 0.0 [get_ports scan_out[6]]

set_input_delay  {*}$rx_outside -max 2.0 [get_ports scan_in[7]]
set_input_delay  {*}$rx_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$rx_outside -max 2.0 [get_ports scan_out[7]]
set_output_delay {*}$rx_outside -min 0.0 [get_ports scan_out[7]]

# scan_en and test_mode are timed against clk_mac. Their paths into the other
# domains are bounded as crossings below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$mac_outside -max 2.0 $test_inputs
set_input_delay {*}$mac_outside -min 0.0 $test_inputs

# The flow leaves the test pins free so that shift paths get hold repair.
# Their setup into clk_csi and clk_rx would then be timed against clk_mac,
# which never happens, because they are static in this mode. The shift
# constraints time them against every clock.
if {[info exists ::flow_test_pins_free]} {
    # Static test pins, flow only
    set_false_path -setup -from $test_inputs -to [get_clocks {clk_csi clk_rx}]
}

# =============================================================================
# Resets
# =============================================================================
# In this mode each reset port reaches only the first stage of two-flop
# synchronizers that have no reset themselves, so every domain's reset is
# asserted and released on its own clock. The port is asynchronous to all
# three clocks, so its path is bounded by the shortest period (clk_rx) and
# its hold check is cut.
set reset_inputs [get_ports {rst_mac_n rst_csi_n rst_rx_n}]
set_max_delay 7.999 -ignore_clock_latency -from $reset_inputs
# Reset ports, no hold check
set_false_path -hold -from $reset_inputs

# =============================================================================
# Clock domain crossings
# =============================================================================
# The three clocks are asynchronous. Every crossing goes through a
# synchronizer, a Gray-coded pointer or data held stable behind one. Each
# path is bounded by the smaller of its two periods, so that a code has
# settled before the source can launch the next one, and its hold check is
# cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_csi] -to [get_clocks clk_mac]
set_max_delay 7.999 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_mac]
# No hold check into clk_mac
set_false_path -hold -from [get_clocks {clk_csi clk_rx}] -to [get_clocks clk_mac]

# Crossings into clk_csi
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_csi]
# No hold check into clk_csi
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_csi]

# Crossings into clk_rx
set_max_delay 7.999 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_rx]
# No hold check into clk_rx
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_rx]
