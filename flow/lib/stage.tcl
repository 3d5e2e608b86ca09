# =============================================================================
# stage.tcl : common procedures of the flow stages
# =============================================================================

proc flow_error {message} {
    utl::error FLW 1 $message
}

# =============================================================================
# Loading and saving
# =============================================================================
proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach master $::sram_masters {
        read_lef $::sram_dir/lef/$master.lef
    }

    define_corners {*}[dict keys $::corners]
    dict for {corner suffix} $::corners {
        read_liberty -corner $corner $::stdcell_dir/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
        foreach master $::sram_masters {
            read_liberty -corner $corner $::sram_dir/lib/${master}_[dict get $suffix sram].lib
        }
    }
}

proc load_stage {stage} {
    read_kit
    read_db $::build_dir/$stage.odb
    read_constraints
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}

# =============================================================================
# Constraints
# =============================================================================
# The SDC is sourced as sign-off sources it. A name that matches nothing is
# only a warning to the timer, so the log is searched and the stage stopped.
proc read_constraints {} {
    set ::flow_test_pins_free 1
    tee -variable log [list uplevel #0 [list source $::constraints]]
    set missing [regexp -all -inline -line {^.*(?:not found|matches nothing).*$} $log]
    if {[llength $missing]} {
        flow_error "[llength $missing] constraints match nothing:\n[join $missing \n]"
    }
}

# Timed pin or port
proc bounded {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins]} { return 0 }
    set slack [get_property [lindex $pins 0] slack_max]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# Unclocked registers, unconstrained endpoints, loops and inputs without a
# delay stop the flow. Asynchronous inputs are bounded by set_max_delay alone,
# which check_setup does not count, so an endpoint with a slack is timed.
proc check_constraints {} {
    tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_input_delay -no_output_delay}
    set found {}
    set heading ""
    foreach line [split $log \n] {
        if {[regexp {^Warning: (.*)} $line -> heading]} continue
        if {![regexp {^\s+(\S+)\s*$} $line -> name] || $name in $::asynchronous_inputs} continue
        if {[string match *unconstrained* $heading] && [bounded $name]} continue
        lappend found "$heading $name"
    }
    if {[llength $found]} {
        flow_error "the constraints leave paths untimed:\n[join $found \n]"
    }
}

# =============================================================================
# Supplies
# =============================================================================
# Cells added since the last call join the supply nets by the rules kept in
# the database. Any supply pin still without a net stops the flow.
proc connect_supplies {} {
    global_connect
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating "[plain_name $inst]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        flow_error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
    }
}

# =============================================================================
# Queries
# =============================================================================
# Macro of a plan role
proc find_macro {role} {
    foreach {name master pattern tier column} $::macro_plan {
        if {$name ne $role} continue
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            flow_error "macro $role ($master, $pattern) matches [llength $found] instances"
        }
        return [lindex $found 0]
    }
    flow_error "no macro role $role"
}

# The database escapes the dividers and brackets of flattened names
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# =============================================================================
# Reports
# =============================================================================
proc report_stage {stage} {
    file mkdir $::report_dir
    set die  [[ord::get_db_block] getDieArea]
    set core [[ord::get_db_block] getCoreArea]
    set utilization [expr {100.0 * ([cell_area] + [macro_area]) / [core_area]}]

    set file [open $::report_dir/$stage.rpt w]
    puts $file [format "%-24s %s" stage $stage]
    puts $file [format "%-24s %.2f x %.2f" die_um [microns [$die dx]] [microns [$die dy]]]
    puts $file [format "%-24s %.2f x %.2f" core_um [microns [$core dx]] [microns [$core dy]]]
    puts $file [format "%-24s %.0f" cell_area_um2 [cell_area]]
    puts $file [format "%-24s %.0f" macro_area_um2 [macro_area]]
    puts $file [format "%-24s %.1f" utilization_pct $utilization]
    puts $file [format "%-24s %d" instances [llength [[ord::get_db_block] getInsts]]]
    close $file
    puts [exec cat $::report_dir/$stage.rpt]
}

# Stage timing and electrical reports
proc report_stage_timing {stage} {
    set file $::report_dir/$stage.timing.rpt
    report_checks -scenes $::report_corner -path_delay max -group_path_count 1 -format end > $file
    report_checks -scenes $::report_corner -path_delay max -group_path_count 10 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    set corner [sta::find_scene $::report_corner]
    set hold [tcl::mathfunc::min {*}[lmap name [dict keys $::corners] { sta::worst_slack_scene [sta::find_scene $name] min }]]
    set file [open $::report_dir/$stage.rpt a]
    puts $file [format "%-24s %.3f" setup_wns_ns [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
    puts $file [format "%-24s %.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
    puts $file [format "%-24s %.3f" hold_wns_ns [sta::time_sta_ui $hold]]
    close $file
}

# =============================================================================
# Extraction
# =============================================================================
# SPEF per corner from nominal rules
proc extract_corners {name} {
    dict for {layer ohms} $::cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $name.spef

    set file [open $name.spef]
    set nominal [read $file]
    close $file
    dict for {corner scale} $::spef_scale {
        set file [open ${name}_$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
        close $file
    }
}

# =============================================================================
# Trunk rules
# =============================================================================
# The nets that carry a non-default rule, so that it can be taken off while
# the global router works and put back for the detailed router
proc find_trunk_rules {} {
    set ::trunk_rules {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { lappend ::trunk_rules $net [$net getNonDefaultRule] }
    }
}

proc set_trunk_rules {on} {
    foreach {net rule} $::trunk_rules {
        $net setNonDefaultRule [expr {$on ? $rule : "NULL"}]
    }
}

# One round of antenna repair on detailed routes: diodes with the trunk's
# rule off, then the changed nets routed again with it as it was
proc repair_antenna_round {stage route_args} {
    set ruled [expr {[llength $::trunk_rules] && [[lindex $::trunk_rules 0] getNonDefaultRule] ne "NULL"}]
    set_trunk_rules 0
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose -report_file_name $::report_dir/${stage}_violations.rpt
    connect_supplies
    set_trunk_rules $ruled
    detailed_route {*}$route_args
}
