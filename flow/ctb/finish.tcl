# =============================================================================
# finish.tcl : ctb fill, final database and hand-off views
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clock_tree.tcl

set handoff_dir  $build_dir/handoff
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

file mkdir $handoff_dir

# =============================================================================
# Hand-off views
# =============================================================================
# Every view is written from the final database in a session of its own.
# FLOW_VIEW_MODE names the view: abstract for the netlists and the raw LEF,
# func or shift for that mode's tree report, or liberty for the timing model.
if {[info exists ::env(FLOW_VIEW_MODE)]} {
    set mode $::env(FLOW_VIEW_MODE)

    if {$mode eq "abstract"} {
        read_db $build_dir/finish.odb
        write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design}_pg.v
        write_abstract_lef -bloat_occupied_layers $build_dir/${design}_abstract.lef
        exit
    }

    # =========================================================================
    # Views of one corner
    # =========================================================================
    # Only the named corner is loaded, because with several corners a model
    # takes the slow corner's clock-to-output at every corner. The kit's
    # typical corner is added here, since the flow itself never loads it.
    dict set corners typical {stdcell typ_1p20V_25C sram typ_1p20V_25C}
    set corner $::env(FLOW_VIEW_CORNER)
    set corners [dict filter $corners key $corner]
    set ::env(SIGNOFF_ROLE) $corner

    read_kit
    read_db $build_dir/finish.odb
    read_spef $handoff_dir/${design}_$corner.spef
    set ::clock_tree_built 1

    if {$mode ne "liberty"} {
        source constraints/${design}_$mode.sdc
        write_clock_tree_report $report_dir/clock_tree_${mode}_$corner.rpt $corner $mode
        exit
    }

    # The model is written from the functional constraints without their
    # port drivers and source latency, which the chip's own replace
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    source constraints/${design}_func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_${corner}_model.lib

    # Port figures for the model check
    source scripts/views/port_timing.tcl
    write_port_timing $report_dir/liberty_${corner}_database.txt
    exit
}

# =============================================================================
# Fill
# =============================================================================
read_kit
read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl

# Plain fill only. The kit's decap cells break Metal1 spacing beside routed
# wires.
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/finish_violations.rpt
connect_supplies

# =============================================================================
# Final database
# =============================================================================
# The database and the DEF are written before extraction, which drops the
# router's patches
report_stage finish
save_stage finish
write_def $build_dir/finish.def

# =============================================================================
# Parasitics
# =============================================================================
extract_corners $build_dir/finish
foreach corner [dict keys $spef_scale] {
    file rename -force $build_dir/finish_$corner.spef $handoff_dir/${design}_$corner.spef
}
