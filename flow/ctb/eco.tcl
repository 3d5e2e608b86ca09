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
# Trunk as routed
# =============================================================================
# The detailed router reworks untouched trunk nets around new wires, with or
# without their rule, and left two branch nets open in run r10. Their shapes
# are kept here, and a trunk or branch net whose shapes differ after the
# eco's routing is routed again on its own with the rule.
proc wire_shapes {wire} {
    set shapes {}
    if {$wire eq "NULL"} { return $shapes }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set item [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

find_trunk_rules
set routed_trunk {}
foreach {net rule} $::trunk_rules {
    dict set routed_trunk [$net getName] [wire_shapes [$net getWire]]
}

# =============================================================================
# Repair
# =============================================================================
# Cells that were placed keep their place, so only new and resized cells
# move. The trunk's rule comes off for good: with it, the detailed router
# reworked part of an untouched trunk net and left it open (runs r07, r08).
# The trunk's wires stay as routed, at double width, unless the router
# reworks them, which the trunk report's routing part shows.
set_trunk_rules 0
global_route -start_incremental

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_design -slew_margin 0 -cap_margin 0

# Slew left over a long wire. repair_design passed over a two-pin net of
# 241 um at 2.1 ns and over macro address and data pins (run r09), so each
# violating net gets a buffer: beside a macro pin that it drives, or else
# beside its driver, which sg13g2_buf_8 replaces where the driver is itself
# a small buffer. insert_buffer crashed naming its cells itself, so the
# names are given.
proc pin_middle {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

set slew_nets {}
foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {$net eq ""} continue
    dict set slew_nets [get_full_name $net] 1
}
set slew_buffers 0
foreach name [dict keys $slew_nets] {
    set db_net [sta::sta_to_db_net [get_nets $name]]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
    set driver ""
    set macro_pins {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
    }
    if {$driver eq ""} continue
    if {[llength $macro_pins]} {
        foreach iterm $macro_pins {
            lassign [pin_middle $iterm] x y
            insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins [pin_name $iterm]] -location [list $x $y] \
                -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
            incr slew_buffers
        }
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^sg13g2_buf_[124]$} [$master getName]]} {
        replace_cell [plain_name [$driver getInst]] sg13g2_buf_8
    } else {
        lassign [pin_middle $driver] x y
        insert_buffer -buffer_cell $slew_buffer -net $name -location [list $x $y] \
            -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    }
    incr slew_buffers
}
utl::info FLW 52 "$slew_buffers buffers placed or resized for slew"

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

# Unroute changed nets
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

# Reroute reworked trunk nets
set reworked {}
foreach {net rule} $::trunk_rules {
    if {[wire_shapes [$net getWire]] ne [dict get $routed_trunk [$net getName]]} { lappend reworked $net }
}
utl::info FLW 53 "[llength $reworked] trunk and branch nets reworked by the router: [lmap net $reworked { $net getName }]"
if {[llength $reworked]} {
    global_route -start_incremental
    foreach net $reworked {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set_trunk_rules 1
    detailed_route {*}$route_args
    if {[check_antennas -report_file $report_dir/eco_antenna.rpt]} {
        repair_antenna_round eco $route_args
    }
}
set_trunk_rules 1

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
