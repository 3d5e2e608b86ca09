# =============================================================================
# facts.tcl : floorplan and scan facts for the floorplan check
# =============================================================================

proc json_text {value} {
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc json_list {values} {
    return "\[[join $values {, }]\]"
}

proc json_object {pairs} {
    set items {}
    foreach {key value} $pairs {
        lappend items "[json_text $key]: $value"
    }
    return "\{[join $items {, }]\}"
}

proc json_box {box} {
    return [json_list [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [microns $value] }]]
}

# =============================================================================
# Scan chains
# =============================================================================
# A chain is followed from its scan_in port through buffers, delay cells,
# inverters and lockup latches to a scan flop's SCD pin, and on from that
# flop's Q. A Q that also feeds hold buffers on a functional path is
# searched breadth first, so the chain is not lost down that side.
proc chain_step {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A D}} continue
            if {![regexp {^sg13g2_(dllrq|dlhq|buf|dlygate\w*|inv)_} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    return {end {}}
}

# Clock port of a register pin
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set flops {}
        set clocks {}
        set out ""
        while {$net ne "NULL" && [llength $flops] < 100000} {
            lassign [chain_step $net] kind object
            if {$kind eq "flop"} {
                lappend flops [plain_name $object]
                set clock [clock_root [$object findITerm CLK]]
                if {$clock ni $clocks} { lappend clocks $clock }
                set net [[$object findITerm Q] getNet]
            } else {
                if {$kind eq "port"} { set out [$object getName] }
                break
            }
        }
        lappend chains [json_object [list \
            index   $index \
            in      [json_text [$bterm getName]] \
            out     [json_text $out] \
            length  [llength $flops] \
            clocks  [json_list [lmap clock $clocks { json_text $clock }]] \
            last    [json_text [lindex $flops end]]]]
    }
    return [json_list $chains]
}

# =============================================================================
# Facts
# =============================================================================
proc write_facts {stage path} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    set macros {}
    foreach {role master pattern tier column} $::macro_plan {
        set inst [find_macro $role]
        set box [$inst getBBox]
        set clearance 1e9
        foreach row [$block getRows] {
            set area [$row getBBox]
            set dx [expr {max([$area xMin] - [$box xMax], [$box xMin] - [$area xMax], 0)}]
            set dy [expr {max([$area yMin] - [$box yMax], [$box yMin] - [$area yMax], 0)}]
            set clearance [expr {min($clearance, [microns [expr {max($dx, $dy)}]])}]
        }
        lappend macros [json_object [list \
            role      [json_text $role] \
            name      [json_text [plain_name $inst]] \
            master    [json_text $master] \
            tier      [json_text $tier] \
            orient    [json_text [$inst getOrient]] \
            status    [json_text [$inst getPlacementStatus]] \
            box       [json_box $box] \
            row_clearance_um [format %.3f $clearance]]]
    }

    set blockages [lmap blockage [$block getBlockages] {
        json_object [list box [json_box [$blockage getBBox]] soft [expr {[$blockage isSoft] ? "true" : "false"}]]
    }]

    set pins {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [json_object [list \
                    name  [json_text [$bterm getName]] \
                    layer [json_text [[$box getTechLayer] getName]] \
                    box   [json_box $box]]]
            }
        }
    }

    # Layers that carry supply wires and supply pins. Routed signal wires are
    # only counted, since their shapes are not open to Tcl.
    set supply_layers {}
    set supply_pin_layers {}
    set routed_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia]} { lappend supply_layers [[$shape getTechLayer] getName] }
                }
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] { lappend supply_pin_layers [[$box getTechLayer] getName] }
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            incr routed_nets
        }
    }

    set routing [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
        json_text [[$tech findRoutingLayer $level] getName]
    }]

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
    }

    set pin_plan [lmap {pattern side from to} $::pin_plan {
        json_object [list pattern [json_text $pattern] side [json_text $side] from $from to $to]
    }]
    set tiers [lmap {tier orient} $::tier_orientation { json_object [list tier [json_text $tier] orient [json_text $orient]] }]

    set settings [json_object [list \
        target_utilization  $::target_utilization \
        core_width_um       $::core_width \
        core_height_um      $::core_height \
        site_width_um       $::site_width \
        row_height_um       $::row_height \
        utilization_margin  $::utilization_margin \
        growth_after        [json_object $::growth_after] \
        macro_halo_um       $::macro_halo \
        pin_plan            [json_list $pin_plan] \
        tier_orientation    [json_list $tiers] \
        min_routing_layer   [json_text $::min_routing_layer] \
        max_routing_layer   [json_text $::max_routing_layer] \
        scan_chain_clocks   [json_list [lmap clock $::scan_chain_clocks { json_text $clock }]] \
        sync_first_stage    [json_text $::sync_first_stage]]]

    set facts [json_object [list \
        design          [json_text $::design] \
        stage           [json_text $stage] \
        settings        $settings \
        die             [json_box [$block getDieArea]] \
        core            [json_box [$block getCoreArea]] \
        cell_area_um2   [format %.1f [cell_area]] \
        macro_area_um2  [format %.1f [macro_area]] \
        rows            [llength [$block getRows]] \
        macros          [json_list $macros] \
        blockages       [json_list $blockages] \
        pins            [json_list $pins] \
        routing_layers  [json_list $routing] \
        supply_layers   [json_list [lmap layer [lsort -unique $supply_layers] { json_text $layer }]] \
        supply_pin_layers [json_list [lmap layer [lsort -unique $supply_pin_layers] { json_text $layer }]] \
        routed_nets     $routed_nets \
        scan_flops      $scan_flops \
        scan_chains     [scan_chains]]]

    set file [open $path w]
    puts $file $facts
    close $file
}
