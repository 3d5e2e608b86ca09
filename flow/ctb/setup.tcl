# =============================================================================
# setup.tcl : ctb flow settings by stage
# =============================================================================

set design              ctb
set build_dir           [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow/ctb"}]
set report_dir          $build_dir/reports

# =============================================================================
# Kit
# =============================================================================
set platform_dir        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef            $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef         $stdcell_dir/lef/sg13g2_stdcell.lef

set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Liberty corner suffixes, as the kit names its files
set corners {
    slow    {stdcell slow_1p08V_125C   sram slow_1p08V_125C}
    fast    {stdcell fast_1p32V_m40C   sram fast_1p32V_m55C}
}
set report_corner       slow

# Clock gates come only from the wrappers. The rest follows the kit's
# platform settings.
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set tie_high            {sg13g2_tiehi L_HI}
set tie_low             {sg13g2_tielo L_LO}

# =============================================================================
# Constraints
# =============================================================================
set constraints         constraints/ctb_func.sdc
set asynchronous_inputs {rst_mac_n rst_csi_n rst_rx_n}

# =============================================================================
# Synthesis
# =============================================================================
set synth_period_ps     8000
set synth_driver        sg13g2_buf_4
set synth_load_ff       6.0

# Smallest register bank that gets a clock gate of its own
set clock_gate_min_flops 8

# Wrapper modules whose registers must survive as written
set synth_keep_modules  {synchronizer reset_sync}

# =============================================================================
# Floorplan
# =============================================================================
set target_utilization  0.53
set utilization_margin  0.03
# Outline frozen with the RTL: 413 rows and 4,907 sites, which puts the die
# at 2,375.52 x 1,583.82 um, 3:2 to within one site
set core_width          2355.36
set core_height         1561.14

# Cell area still to come after each stage, as a factor on the cell area at
# its end. From the synthesized area without buffers, scan flops add about
# 12% and the tree and timing repair 17%, of which placement repair is 6%.
# After scan placement the tree and its repair added 10% in the clock stage
# trial, and routing repair adds the rest.
set growth_after        {floorplan 1.31 place 1.12}

set site                CoreSite
set row_height          3.78
set site_width          0.48

# Core margins keep the core on the site and track grid of the die
set core_margin_x       10.08
set core_margin_y       11.34

set macro_halo          20.0
set channel_height      120.0
set spine_min_height    420.0
set packetizer_gap      200.0
set east_gap            100.0
set mouth_length        40.0

# Macro roles: master, instance name (regular expression), tier and column.
# An index is the first number in the name after its unit (after "bank" for
# the queue), whether the instances come from a generate loop or are written
# out. The line buffer takes even words in macro 0 and odd words in macro 1.
set macro_plan {
    line_buffer_0   RM_IHPSG13_2P_512x32_c2_bm_bist   {^u_line_buffer/\D*(even|0)\D}  north_inner   west
    line_buffer_1   RM_IHPSG13_2P_512x32_c2_bm_bist   {^u_line_buffer/\D*(odd|1)\D}   south_inner   west
    template        RM_IHPSG13_1P_64x64_c2_bm_bist    {^u_packetizer/}                north_outer   west
    bank_0          RM_IHPSG13_1P_512x64_c2_bm_bist   {^u_frame_queue/\D*bank\D*0\D}  south_inner   centre
    bank_1          RM_IHPSG13_1P_512x64_c2_bm_bist   {^u_frame_queue/\D*bank\D*1\D}  south_outer   centre
    bank_2          RM_IHPSG13_1P_512x64_c2_bm_bist   {^u_frame_queue/\D*bank\D*2\D}  north_inner   centre
    bank_3          RM_IHPSG13_1P_512x64_c2_bm_bist   {^u_frame_queue/\D*bank\D*3\D}  north_outer   centre
    express_queue   RM_IHPSG13_1P_256x32_c2_bm_bist   {^u_express_ingress/}           north_inner   east
}

# Pins face the spine from the inner tiers and a channel from the outer ones.
# All macro pins lie on the bottom edge, so north tiers are R0 and south MX.
set tier_orientation {north_outer R0 north_inner R0 south_inner MX south_outer MX}

# Pin groups: pattern, side, and the span along that side as fractions of the
# edge, counted west to east or south to north
set pin_plan {
    clk_mac      east    0.45 0.55
    rst_mac_n    east    0.45 0.55
    pcs_*        east    0.40 0.60
    clk_csi      west    0.45 0.55
    rst_csi_n    west    0.45 0.55
    ppi_*        west    0.35 0.65
    cfg_*        north   0.05 0.45
    clk_rx       north   0.05 0.45
    rst_rx_n     north   0.05 0.45
    ptp_*        north   0.34 0.48
    sts_*        north   0.34 0.48
    exp_*        north   0.78 0.98
    scan_*       south   0.30 0.70
    test_mode    south   0.30 0.70
}
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4

# Tracks on the cell grid for Metal1 to Metal5, with TopMetal1 as the kit has it
set track_pitch_x       0.48
set track_pitch_y       0.42

set min_routing_layer   Metal2
set max_routing_layer   TopMetal1

# =============================================================================
# Power grid
# =============================================================================
set rail_width          0.44

# Metal5 straps cross the macros' Metal4 supply pins. A pitch of 15 um puts a
# VDD strap over the 18.9 um VDDARRAY! stretch of the template in either
# orientation.
set macro_strap_width   1.6
set macro_strap_pitch   15.0
set macro_strap_offset  2.0

set top_strap_width     2.2
set top_strap_pitch     75.6
set top_strap_offset    13.6

# =============================================================================
# Placement
# =============================================================================
set place_density       0.60
set place_padding       1
set slew_margin         20
set cap_margin          20

# =============================================================================
# Extraction and ECO
# =============================================================================
set rcx_rules           $platform_dir/IHP_rcx_patterns.rules

# The kit's extraction rules are nominal. The slow and fast corners take
# their capacitance 12% over and under, as sign-off does.
set spef_scale          {slow 1.12 fast 0.88}

# Via resistance per cut in ohms, as the platform gives it to the timer
set cut_ohms            {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22}

# Sign-off read setup 0.08 ns worse than the eco stage's own extraction on
# r09, so the stage repairs to 0.1 ns. Hold repaired to 0.03 ns came out at
# 0.035 ns in r14, since the routing of the changes is not timed again for
# hold, so the stage repairs hold to 0.05 ns.
set eco_setup_margin    0.10
set eco_hold_margin     0.05

# Buffer for nets that keep a slew miss after repair_design
set slew_buffer         sg13g2_buf_4

# A clock leaf whose latest sink is past eco_insertion_goal loses a
# balancing pad, and one more than eco_skew_goal ahead of its domain's latest sink
# takes one sg13g2_buf_4 pad for each eco_pad_delay it is short. The goals
# keep 0.03 ns of the insertion limit (2.7 ns) and 0.05 ns of the skew
# limit (0.6 ns) for the routing of the changes.
set eco_insertion_goal  2.67
set eco_skew_goal       0.55
set eco_pad_delay       0.08
set eco_pad_buffer      sg13g2_buf_4

# =============================================================================
# Scan
# =============================================================================
set scan_chain_clocks   {clk_mac clk_mac clk_mac clk_mac clk_mac clk_mac clk_csi clk_rx}

# No chain may end on the first stage of a synchronizer
set sync_first_stage    *sync_stage1*
