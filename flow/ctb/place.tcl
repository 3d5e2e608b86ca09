# =============================================================================
# place.tcl : ctb placement and electrical repair
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/facts.tcl

load_stage pdn
check_constraints

# Port buffers
buffer_ports -inputs -outputs

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# =============================================================================
# Macro capture registers
# =============================================================================
# A macro's read data has under 0.6 ns left for wire and skew, so each
# output goes straight into its capture register beside the pin, across the
# halo. The placer pulls them toward their loads instead (the template's
# were 518 um away on average in run r04). A cell between pin and register
# moves with it.
proc capture_side {macro iterm} {
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set gap [dbu [expr {$::macro_halo + 2.0}]]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        return [list $x [expr {[$box yMin] - $gap}]]
    }
    return [list $x [expr {[$box yMax] + $gap}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Tie cells that serve only a moved register go with it. Left behind, the
# tie nets of bank 3's registers crossed bank 2 to the spine, and the eco
# stage's router could not fit them over the macro (run r18).
proc move_ties {inst location} {
    set moved 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver ""
        set others 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[$pin getInst] ne $inst} {
                incr others
            }
        }
        if {$driver eq "" || $others || [[$driver getMaster] getName] ni [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} continue
        $driver setLocation {*}$location
        incr moved
    }
    return $moved
}

set captured 0
set ties 0
foreach {role master pattern tier column} $macro_plan {
    set macro [find_macro $role]
    foreach iterm [$macro getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set location [capture_side $macro $iterm]
        set net [$iterm getNet]
        for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
            set next "NULL"
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                $inst setLocation {*}$location
                incr ties [move_ties $inst $location]
                if {[$inst findITerm CLK] ne "NULL"} {
                    incr captured
                } elseif {[llength [$net getITerms]] == 2} {
                    set next [output_net $inst]
                }
            }
            set net $next
        }
    }
}
utl::info FLW 60 "$captured macro capture registers moved beside their pins, $ties tie cells with them"

# Scan chains by placement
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

check_placement -verbose -report_file_name $report_dir/place_violations.rpt

# Supply connections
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
