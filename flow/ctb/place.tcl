# =============================================================================
# place.tcl : ctb placement and electrical repair
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/facts.tcl

load_stage pdn
check_constraints

# Every switching port gets its own buffer
buffer_ports -inputs -outputs

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# Chains follow the placed flops of each region
source flow/ctb/scan.tcl
scan_stitch
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# =============================================================================
# Legal placement
# =============================================================================
detailed_placement
optimize_mirroring

# Stops the stage on any violation
check_placement -verbose -report_file_name $report_dir/place_violations.rpt

# Every cell now sits on a rail, and the cells that repair added join the
# supply nets
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/place_$net.rpt
}

# =============================================================================
# Result
# =============================================================================
estimate_parasitics -placement
report_stage place
report_stage_timing place
save_stage place
write_facts place $build_dir/place.facts.json
