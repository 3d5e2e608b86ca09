# =============================================================================
# eco.tcl : ctb timing repair on the routed database
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl

read_kit
read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Parasitics of the routed layout
# =============================================================================
# Extracted as the finish stage and sign-off extract them, one file a corner,
# in a session of its own
set ::env(FLOW_EXTRACT_STAGE) route
exec openroad -exit -no_init -threads 1 flow/ctb/extract.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/route_$corner.spef
}
report_stage_timing eco_before

# =============================================================================
# Repair
# =============================================================================
# Cells that were placed keep their place, so only new and resized cells
# move. The trunk's rule comes off for good: with it, the detailed router
# reworked part of an untouched trunk net and left it open (runs r07, r08).
# The trunk's wires stay as routed, at double width.
find_trunk_rules
set_trunk_rules 0
global_route -start_incremental

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Resized cells stay free, since a larger cell can overlap its neighbours
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_violations.rpt
connect_supplies

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 50 "[dict size $touched] nets to route again"
global_route -end_incremental

# =============================================================================
# Detailed route of the changed nets
# =============================================================================
set route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

if {[check_antennas -report_file $report_dir/eco_antenna.rpt]} {
    repair_antenna_round eco $route_args
}

# =============================================================================
# Result
# =============================================================================
report_stage eco
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set markers [regexp -all -line {^violation type} [exec cat $report_dir/eco_drc.rpt]]
}
set file [open $report_dir/eco.rpt a]
puts $file [format "%-24s %d" changed_nets [dict size $touched]]
puts $file [format "%-24s %d" router_violations $markers]
puts $file [format "%-24s %d" antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]]
close $file
save_stage eco
