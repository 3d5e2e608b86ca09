# =============================================================================
# eco.tcl : ctb timing repair on the routed database
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clock_tree.tcl

read_kit
read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Parasitics of the routed layout
# =============================================================================
# The port budgets' mean clock arrival is a number taken when the SDC is
# read. Read before the SPEF, it came 0.82 ns early, and hold repair put
# 2.2 ns of delay cells on every PCS output, which then missed setup by
# 0.50 ns (run r15). The SDC is read again once the SPEF is in, and the SPEF
# after it, since a load that the SDC sets is timed wrongly until then.
proc read_extracted {stage} {
    foreach pass {1 2} {
        foreach corner [dict keys $::corners] {
            read_spef -corner $corner $::build_dir/${stage}_$corner.spef
        }
        if {$pass == 1} { read_constraints }
    }
}

# Extracted as the finish stage and sign-off extract them, one file a corner,
# in a session of its own
set ::env(FLOW_EXTRACT_STAGE) route
exec openroad -exit -no_init -threads 1 flow/ctb/extract.tcl >@ stdout 2>@ stderr
read_extracted route
report_stage_timing eco_before

# =============================================================================
# Round procedures
# =============================================================================
# Slew left over a long wire. repair_design passed over a two-pin net of
# 241 um at 2.1 ns and over macro address and data pins (run r09), so each
# violating net gets sg13g2_buf_8 in place of a small buffer that drives it,
# a buffer beside each macro pin that it drives, and otherwise a buffer
# beside its driver. insert_buffer crashed naming its cells itself, so the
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

# Buffers for the nets with a slew violation, counted on from earlier rounds
set slew_buffers 0
proc buffer_slew_violators {} {
    set first $::slew_buffers
    set slew_nets {}
    foreach pin [slew_violators] {
        set net [get_nets -of_objects [get_pins $pin]]
        if {$net eq ""} continue
        dict set slew_nets [get_full_name $net] 1
    }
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
        set small [regexp {^sg13g2_buf_[124]$} [[[$driver getInst] getMaster] getName]]
        if {$small} {
            replace_cell [plain_name [$driver getInst]] sg13g2_buf_8
            incr ::slew_buffers
        }
        foreach iterm $macro_pins {
            lassign [pin_middle $iterm] x y
            insert_buffer -buffer_cell $::slew_buffer -load_pins [get_pins [pin_name $iterm]] -location [list $x $y] \
                -buffer_name eco_slew_$::slew_buffers -net_name eco_slew_net_$::slew_buffers
            incr ::slew_buffers
        }
        if {!$small && ![llength $macro_pins]} {
            lassign [pin_middle $driver] x y
            insert_buffer -buffer_cell $::slew_buffer -net $name -location [list $x $y] \
                -buffer_name eco_slew_$::slew_buffers -net_name eco_slew_net_$::slew_buffers
            incr ::slew_buffers
        }
    }
    return [expr {$::slew_buffers - $first}]
}

# Placement and global routes of a round's changes. Cells that were placed
# keep their place, so only new and resized cells move.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# Clock leaves after extraction. The clock stage balances on a placement
# estimate. In run r27 five egress registers on their own leaves ended at
# 2.098 ns against the queue region's latest sink at 2.698 ns, a skew of
# 0.6001 ns against the limit of 0.6, and the latest sink was 2.709 ns after
# the route stage, over the insertion limit of 2.7. The wires of the nets
# that change are removed, and the eco's routing routes them again.
proc clock_leaves {port} {
    set sinks [clock_sinks [[[ord::get_db_block] findBTerm $port] getNet]]
    set latency [clock_latencies $sinks $::report_corner]
    if {![dict size $latency]} { flow_error "no clock arrival on the sinks of $port" }
    set leaves {}
    foreach iterm $sinks {
        set name [iterm_name $iterm]
        if {![dict exists $latency $name]} continue
        set net [$iterm getNet]
        set value [dict get $latency $name]
        set early $value
        set late $value
        if {[dict exists $leaves $net]} { lassign [dict get $leaves $net] early late }
        dict set leaves $net [list [expr {min($early, $value)}] [expr {max($late, $value)}]]
    }
    return [list [tcl::mathfunc::max {*}[dict values $latency]] $leaves]
}

# A leaf past the insertion goal loses the last balancing pad above it, if
# every sink below that pad stays after its domain's earliest sink. A larger
# leaf driver, tried first on r27's routed database, loaded the net above it
# and took the latest sink from 2.709 to 2.724 ns.
proc unpad_late_leaves {} {
    set count 0
    set removed {}
    foreach port {clk_mac clk_csi clk_rx} {
        set sinks [clock_sinks [[[ord::get_db_block] findBTerm $port] getNet]]
        set latency [clock_latencies $sinks $::report_corner]
        set earliest [tcl::mathfunc::min {*}[dict values $latency]]
        lassign [clock_leaves $port] latest leaves
        dict for {net range} $leaves {
            lassign $range early late
            if {$late <= $::eco_insertion_goal} continue
            set pad ""
            set above $net
            while {[set driver [clock_driver $above]] ne ""} {
                set inst [$driver getInst]
                if {[string match clock_pad_* [$inst getName]]} { set pad $inst; break }
                if {![is_clock_buffer $inst] && ![is_clock_gate $inst]} break
                set above [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
            }
            if {$pad eq "" || [$pad getName] in $removed} {
                if {$pad eq ""} { utl::warn FLW 64 [format "%s: late leaf %s at %.3f ns has no pad above it" $port [$net getName] $late] }
                continue
            }
            set output [[$pad findITerm X] getNet]
            set below [dict values [clock_latencies [clock_sinks $output] $::report_corner]]
            if {[tcl::mathfunc::min {*}$below] - 0.15 < $earliest} {
                utl::warn FLW 64 [format "%s: late leaf %s at %.3f ns keeps pad %s" $port [$net getName] $late [$pad getName]]
                continue
            }
            set input [[$pad findITerm A] getNet]
            if {$input in $::held_nets} continue
            lappend removed [$pad getName]
            utl::info FLW 65 [format "%s: leaf %s at %.3f ns, pad %s removed" $port [$net getName] $late [$pad getName]]
            set loads [clock_loads $output]
            odb::dbInst_destroy $pad
            foreach iterm $loads {
                $iterm connect $input
            }
            odb::dbNet_destroy $output
            if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
            incr count
        }
    }
    return $count
}

# A leaf more than eco_skew_goal ahead of its domain's latest sink gets pads
# ahead of its driver, unless they would take its own latest sink past the
# domain's latest
proc pad_early_leaves {} {
    set count 0
    foreach port {clk_mac clk_csi clk_rx} {
        lassign [clock_leaves $port] latest leaves
        dict for {net range} $leaves {
            lassign $range early late
            set deficit [expr {$latest - $::eco_skew_goal - $early}]
            if {$deficit <= 0} continue
            set steps [expr {int(ceil($deficit / $::eco_pad_delay))}]
            set driver [clock_driver $net]
            if {$driver eq "" || $late + $steps * $::eco_pad_delay > $latest} {
                utl::warn FLW 58 [format "%s: early leaf %s at %.3f ns left as it is" $port [$net getName] $early]
                continue
            }
            set inst [$driver getInst]
            set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
            lassign [pin_middle $input] x y
            for {set step 0} {$step < $steps} {incr step} {
                set pad [insert_buffer -buffer_cell $::eco_pad_buffer -load_pins [get_pins [pin_name $input]] -location [list $x $y] \
                    -buffer_name clock_pad_eco_$count -net_name clknet_pad_eco_$count]
                set input [[sta::sta_to_db_inst $pad] findITerm A]
                incr count
            }
            utl::info FLW 57 [format "%s: leaf %s at %.3f to %.3f ns, latest %.3f ns, %d pads" $port [$net getName] $early $late $latest $steps]
        }
    }
    return $count
}

# Setup is repaired with the test pins at their functional values, as
# sign-off times this mode. Left free, test_mode's paths to the reset pins
# missed recovery by 0.79 ns at the 8 ns period after the first round's
# routing, a case that neither mode has (run r21).
proc repair_setup {} {
    set test_pins [get_ports {test_mode scan_en}]
    set_case_analysis 0 $test_pins
    repair_timing -setup -setup_margin $::eco_setup_margin
    unset_case_analysis $test_pins
}

proc place_changes {before} {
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
    check_placement -verbose -report_file_name $::report_dir/eco_violations.rpt
    connect_supplies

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
    global_route -end_incremental
    utl::info FLW 50 "[dict size $touched] nets to route again"
    return [dict size $touched]
}

# Detailed route with the trunk held as routed. The detailed router reworks
# untouched trunk nets around new wires, with or without their rule, and
# left them open (r10) or too close to their neighbours (r11). While the eco
# routes, each trunk and branch net is a special net whose wires are special
# wires, which the router keeps. Their global routes are cleared, since the
# router stopped on a special net that still had them (DRT-0053).
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set item [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                lappend shapes [list via $via $x $y]
            } else {
                lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Patches of minimum area, which the path iterator leaves out, read from a
# DEF of the trunk nets. Held without them, the trunk let the router pass a
# signal 0.2 um from a Metal4 patch (run r13).
proc trunk_patches {path names} {
    set patches {}
    set net ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
        if {$net ni $names || ![string match "* RECT *" $line]} continue
        if {![regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
            flow_error "unparsed patch of $net: $line"
        }
        dict lappend patches $net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    close $file
    return $patches
}

proc shape_key {shapes} {
    return [lsort [lmap shape $shapes {
        lassign $shape kind object
        list $kind [$object getName] {*}[lrange $shape 2 end]
    }]]
}

proc hold_trunk {} {
    set held {}
    foreach net $::held_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} { flow_error "trunk net [$net getName] has no wires" }
        set shapes [wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
        }
        if {[dict exists $::trunk_patches [$net getName]]} {
            foreach patch [dict get $::trunk_patches [$net getName]] {
                lassign $patch layer x1 y1 x2 y2
                odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held $net $wire $swire [shape_key $shapes]
    }
    utl::info FLW 51 "[expr {[llength $held] / 4}] trunk and branch nets held as routed"
    return $held
}

proc release_trunk {held} {
    set changed {}
    foreach {net wire swire key} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        odb::dbWire_attach $wire $net
        if {[shape_key [wire_shapes [$net getWire]]] ne $key} { lappend changed [$net getName] }
    }
    if {[llength $changed]} { flow_error "trunk nets changed while held: $changed" }
}

# The trunk is held while antenna diodes are placed too. Released, it lost
# the wires of branch net clknet_trunk_clk_mac_2_branch_0 to the repair's
# incremental global route, although no diode went on it (run r26). The
# placement check counts a cell under a held net's special wires as blocked,
# so it runs after the trunk is released.
# The router also writes its markers every fourth iteration, since a round
# that stalled at 12 violations was stopped with none written (run r20).
proc route_changes {} {
    set route_args [list -output_drc $::report_dir/eco_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1]
    set held [hold_trunk]
    detailed_route {*}$route_args
    release_trunk $held

    if {[check_antennas -report_file $::report_dir/eco_antenna.rpt]} {
        set held [hold_trunk]
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        release_trunk $held
        check_placement -verbose -report_file_name $::report_dir/eco_violations.rpt
        connect_supplies
        set held [hold_trunk]
        detailed_route {*}$route_args
        release_trunk $held
    }
}

# =============================================================================
# Round 1: design rules, setup and hold
# =============================================================================
# The trunk's rule stays off until the end: with it, the detailed router
# reworked part of an untouched trunk net and left it open (runs r07, r08).
find_trunk_rules
write_def -version 5.8 $build_dir/eco_trunk.def
set trunk_patches [trunk_patches $build_dir/eco_trunk.def [lmap {net rule} $trunk_rules { $net getName }]]
utl::info FLW 55 "[llength [concat {*}[dict values $trunk_patches]]] patches on trunk nets"
# A trunk port net whose wide end passes the die edge goes back to the
# router without its rule. The route stage ran clk_rx up to TopMetal1 0.84 um
# from the north edge, and the rule's 1.64 um end reached beyond the die
# (run r13), which stopped the hand-off LEF.
set die [[ord::get_db_block] getDieArea]
set held_nets {}
set outside {}
foreach {net rule} $trunk_rules {
    set beyond 0
    if {[llength [$net getBTerms]]} {
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] ne "box"} continue
            lassign $shape kind layer x1 y1 x2 y2
            if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} { set beyond 1 }
        }
    }
    if {$beyond} { lappend outside $net } else { lappend held_nets $net }
}
utl::info FLW 56 "[llength $outside] trunk port nets beyond the die to route again: [lmap net $outside { $net getName }]"

set_trunk_rules 0
global_route -start_incremental
foreach net $outside {
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
set before [cell_states]

utl::info FLW 66 "[unpad_late_leaves] pads removed above late clock leaves"
utl::info FLW 59 "[pad_early_leaves] clock pads ahead of early leaves"
repair_design -slew_margin 0 -cap_margin 0
utl::info FLW 52 "[buffer_slew_violators] buffers placed or resized for slew"
repair_setup
repair_timing -hold -hold_margin $eco_hold_margin

set changed_nets [place_changes $before]
route_changes

# =============================================================================
# Round 2: slew and setup on the routed changes
# =============================================================================
# The first round's new nets had no wires while it worked, so a buffer that
# repair_timing added could drive 700 um of wire from sg13g2_buf_1 unseen
# (run r11). Its routed result is extracted, the slew violators buffered and
# setup repaired again.
save_stage eco_round1
set ::env(FLOW_EXTRACT_STAGE) eco_round1
exec openroad -exit -no_init -threads 1 flow/ctb/extract.tcl >@ stdout 2>@ stderr
read_extracted eco_round1
report_stage_timing eco_round1

global_route -start_incremental
set before [cell_states]
set buffers [buffer_slew_violators]
utl::info FLW 54 "$buffers buffers placed or resized for slew after routing"
repair_setup
if {[cell_states] ne $before} {
    incr changed_nets [place_changes $before]
    route_changes
} else {
    global_route -end_incremental
}

# =============================================================================
# Round 3: antenna margin
# =============================================================================
# check_antennas passes a gate up to the limit on the LEF's gate areas, and
# the drawn gates of the GDS can read smaller (a clock pad's input at 199.53
# in check_antennas and 200.1 in the GDS). repair_antennas found no such gate
# on a routed database read back, even at a margin of 50%, so each gate pin
# at 90% of a limit or more gets a diode beside it here. Macro pins have
# theirs from the route stage.
proc near_limit_pins {report share} {
    set pins {}
    set ratio 0.0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
        if {[regexp {Required ratio:\s+([0-9.]+) \((Gate|Cumulative) area\)} $line -> limit kind]
            && $limit > 0 && $ratio >= $share * $limit} {
            dict set pins $pin 1
        }
    }
    close $file
    return [dict keys $pins]
}

set ratios $build_dir/eco_antenna_ratios.rpt
check_antennas -verbose -report_file $ratios
set near [near_limit_pins $ratios 0.9]
file delete $ratios
utl::info FLW 67 "[llength $near] gate pins at 90% of an antenna limit or more"

if {[llength $near]} {
    global_route -start_incremental
    set before [cell_states]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach pin $near {
        set slash [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set diode [odb::dbInst_create [ord::get_db_block] $diode_master eco_diode_$diodes]
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    incr changed_nets [place_changes $before]
    route_changes
}
set_trunk_rules 1
foreach net $outside {
    $net setNonDefaultRule NULL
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
puts $file [format "%-24s %d" changed_nets $changed_nets]
puts $file [format "%-24s %d" router_violations $markers]
puts $file [format "%-24s %d" antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]]
close $file
save_stage eco
