# =============================================================================
# scan.tcl : scan flop replacement and chain stitching
# =============================================================================

# Scan twins of flop masters
set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

set scan_lockup_cell    sg13g2_dllrq_1
set scan_port_buffer    sg13g2_buf_2

# =============================================================================
# Replacement
# =============================================================================
# Each flop is rebuilt on its scan twin under the same name. The scan enable
# goes to scan_en and the scan input to the flop's own output until the
# chains are stitched after placement. This runs before the power grid,
# where the tool's own scan_replace is known to crash.
proc scan_replace {} {
    set block  [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count  0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        set twin [[ord::get_db] findMaster [dict get $::scan_twins $master]]

        set name        [$inst getName]
        set location    [$inst getLocation]
        set orientation [$inst getOrient]
        set status      [$inst getPlacementStatus]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        if {![dict exists $pins Q]} {
            dict set pins Q [odb::dbNet_create $block ${name}_q]
            [$flop findITerm Q] connect [dict get $pins Q]
        }
        [$flop findITerm SCE] connect $enable
        [$flop findITerm SCD] connect [dict get $pins Q]
        if {$status ne "NONE"} {
            $flop setOrient $orientation
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        incr count
    }
    utl::info FLW 30 "$count flops replaced by scan flops"
    return $count
}

# =============================================================================
# Clock branches
# =============================================================================
# The clock port and the regional gate (or the port again, for always-on
# flops) that a clock pin hangs on, through buffers, inverters and the clock
# gates that synthesis adds, which the tree balances with their region
proc scan_clock_branch {iterm} {
    set net [$iterm getNet]
    set branch ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
            return [list $root [expr {$branch eq "" ? $root : $branch}]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && $branch eq ""
                && [string match u_clock_control/* [plain_name $inst]]} {
            set branch [regsub {/u_cell$} [plain_name $inst] {}]
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set net [$input getNet] }
        }
    }
    return {}
}

# =============================================================================
# Ordering
# =============================================================================
proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in horizontal stripes, alternately west to east and east to west.
# For evenly spread flops a stripe of sqrt(3 A / N) gives the shortest path.
proc scan_serpentine {flops} {
    if {[llength $flops] < 2} { return $flops }
    set points {}
    foreach inst $flops {
        lappend points [list $inst {*}[scan_centre $inst]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1)}]
    set stripe [expr {max(sqrt(3.0 * $width * $height / [llength $flops]), [dbu $::row_height])}]

    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set band [expr {int(($y - $bottom) / $stripe)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed { lindex $item 2 }]
}

proc scan_is_sync_first_stage {inst} {
    return [string match $::sync_first_stage [plain_name $inst]]
}

# The flop before a lockup latch or the scan output must not be the first
# stage of a synchronizer, so such a flop is swapped with the nearest earlier
# one that is not.
proc scan_safe_end {flops} {
    set last [expr {[llength $flops] - 1}]
    if {$last < 1 || ![scan_is_sync_first_stage [lindex $flops $last]]} { return $flops }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![scan_is_sync_first_stage [lindex $flops $index]]} {
            set other [lindex $flops $index]
            lset flops $index [lindex $flops $last]
            lset flops $last $other
            return $flops
        }
    }
    return $flops
}

# =============================================================================
# Netlist edits
# =============================================================================
proc scan_place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc scan_port_inside {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 10])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 10])}]
    return [list $x $y]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Scan input net of a chain
proc scan_input_net {index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] scan_in_buffer_$index]
    scan_place_near $buffer {*}[scan_port_inside $bterm]
    set inner [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    return $inner
}

# The scan output is tied low in the RTL. Its tie goes, and the chain's last
# net drives the port through a port buffer.
proc scan_connect_output {index net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [$bterm getNet]
    set driver [scan_driver $port_net]
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set old [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        scan_remove_tie $old
        [$buffer findITerm A] connect $net
        return
    }
    if {$driver ne ""} {
        $driver disconnect
        scan_remove_tie $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] scan_out_buffer_$index]
    scan_place_near $buffer {*}[scan_port_inside $bterm]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
}

# Unloaded tie cell removal
proc scan_remove_tie {net} {
    if {$net eq "NULL"} return
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# A lockup latch is open while the clock of the flop before it is low, so it
# passes the shifted bit half a cycle late. RESET_B is tied high.
proc scan_add_lockup {chain count net flop} {
    set block [ord::get_db_block]
    set name scan_lockup_${chain}_$count
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_cell] $name]
    set tie   [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tie_high 0]] ${name}_tie]
    lassign [scan_centre $flop] x y
    scan_place_near $latch $x $y
    scan_place_near $tie $x $y

    set high [odb::dbNet_create $block ${name}_high]
    set out  [odb::dbNet_create $block ${name}_q]
    [$tie findITerm [lindex $::tie_high 1]] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    return $out
}

# =============================================================================
# Stitching
# =============================================================================
# Chains are cut from one sequence per clock domain, in which every gated
# region's flops follow each other, so that a region is split only where a
# chain ends. Regions follow west to east, always-on flops last.
proc scan_stitch {} {
    set block [ord::get_db_block]

    set branches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set found [scan_clock_branch [$inst findITerm CLK]]
        if {![llength $found]} {
            flow_error "scan flop [plain_name $inst] has no clock port"
        }
        dict lappend branches $found $inst
    }

    set domains [lsort -unique $::scan_chain_clocks]
    set report {}
    set lockups 0
    foreach domain $domains {
        set indices [lsearch -all $::scan_chain_clocks $domain]

        set regions {}
        foreach key [dict keys $branches] {
            lassign $key root branch
            if {$root ne $domain} continue
            set xs [lmap inst [dict get $branches $key] { lindex [scan_centre $inst] 0 }]
            set west [expr {$branch eq $root ? 1e12 : [tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            lappend regions [list $west $branch [dict get $branches $key]]
        }
        if {![llength $regions]} {
            flow_error "no scan flop is clocked by $domain"
        }
        set sequence {}
        foreach region [lsort -real -index 0 $regions] {
            lassign $region west branch flops
            foreach inst [scan_serpentine $flops] {
                lappend sequence [list $inst $branch]
            }
        }

        set total [llength $sequence]
        set count [llength $indices]
        for {set part 0} {$part < $count} {incr part} {
            set chain [lindex $indices $part]
            set first [expr {$part * $total / $count}]
            set last  [expr {($part + 1) * $total / $count - 1}]

            # Runs of one branch
            set runs {}
            foreach item [lrange $sequence $first $last] {
                lassign $item inst branch
                if {![llength $runs] || [lindex $runs end 0] ne $branch} {
                    lappend runs [list $branch {}]
                }
                lset runs end 1 [concat [lindex $runs end 1] [list $inst]]
            }

            set net [scan_input_net $chain]
            set position 0
            set latches 0
            foreach run $runs {
                lassign $run branch flops
                set flops [scan_safe_end $flops]
                if {$position} {
                    set net [scan_add_lockup $chain $latches $net $previous]
                    lappend report [list $chain $position lockup $::scan_lockup_cell "scan_lockup_${chain}_$latches" $domain $previous_branch]
                    incr latches
                    incr position
                }
                foreach inst $flops {
                    set scan_in [$inst findITerm SCD]
                    $scan_in disconnect
                    $scan_in connect $net
                    set net [[$inst findITerm Q] getNet]
                    lappend report [list $chain $position flop [[$inst getMaster] getName] [plain_name $inst] $domain $branch]
                    incr position
                }
                set previous [lindex $flops end]
                set previous_branch $branch
            }
            scan_connect_output $chain $net
            incr lockups $latches
            utl::info FLW 31 "chain $chain on $domain: [expr {$last - $first + 1}] flops, $latches lockup latches"
        }
    }
    scan_write_report $report
    return $lockups
}

# =============================================================================
# Report
# =============================================================================
# One line per element in shift order, from scan_in to scan_out. The scan
# shift simulation reads this file.
proc scan_write_report {rows} {
    file mkdir $::report_dir
    set file [open $::report_dir/scan_chains.rpt w]
    puts $file [format "%-6s %-9s %-7s %-18s %-8s %s %s" chain position kind cell clock instance branch]
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row chain position kind cell name clock branch
        puts $file [format "%-6d %-9d %-7s %-18s %-8s %s %s" $chain $position $kind $cell $clock $name $branch]
    }
    close $file
}
