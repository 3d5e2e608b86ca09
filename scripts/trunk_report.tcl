# =============================================================================
# trunk_report.tcl : clk_mac trunk, regions and gate enables, one scene
# =============================================================================

source flow/ctb/setup.tcl

set mode        $::env(TRUNK_MODE)
set corner      $::env(TRUNK_CORNER)
set sdc         $::env(TRUNK_SDC)
set out_file    $::env(TRUNK_OUT)

# =============================================================================
# Kit, database and parasitics
# =============================================================================
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
# One corner per session. With several corners loaded, the timer mixes their
# arrivals on the gated clocks.
read_liberty $stdcell_dir/lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $corners $corner sram].lib
}
read_db $::env(TRUNK_ODB)

# =============================================================================
# Trunk and branch routing
# =============================================================================
# A routing session reads only the database. Its nets are all those on the
# trunk and branch buffers, the port nets included.
if {$::env(TRUNK_PART) eq "routing"} {
    set label $::env(TRUNK_LABEL)
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_trunk_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend nets [$net getName] }
        }
    }
    set nets [lsort -unique $nets]

    set lengths $out_file.csv
    file delete $lengths
    report_wire_length -net $nets -detailed_route -verbose -file $lengths
    set file [open $lengths]
    set lines [split [string trim [read $file]] \n]
    close $file

    set out [open $out_file w]
    foreach net $nets {
        set rule [[[ord::get_db_block] findNet $net] getNonDefaultRule]
        puts $out [join [list wire $label $net rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]] \t]
    }
    set header [lassign [lindex $lines 0] - - - pins vias]
    foreach line [lrange $lines 1 end] {
        set figures [lassign $line tool net total]
        foreach name [concat pins vias $header] value $figures {
            puts $out [join [list wire $label $net [regsub {_wl$} $name {}] $value] \t]
        }
    }
    puts $out [join [list end routing $label [llength $nets] [expr {[llength $lines] - 1}]] \t]
    close $out
    exit
}

# The parasitics are read before the SDC, because its port budgets count
# from the mean clock arrival of the extracted tree.
read_spef $::env(TRUNK_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
source $sdc
set_propagated_clock [all_clocks]

set out [open $out_file w]

source scripts/parasitic_coverage.tcl
lassign [parasitic_coverage] loaded partial
puts $out [join [list parasitics $mode $corner $loaded $partial] \t]

# =============================================================================
# Sinks and their regions
# =============================================================================
# A sink belongs to the regional gate that its clock passes last, or to the
# always-on part of the port that it traces back to.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Gate instances are named u_gate_NAME or u_gate_NAME_N, or u_gate_NAME[N]
# from a generate loop, and both forms give the region NAME_N.
proc gate_region {name} {
    if {![regexp {^u_clock_control/u_gate_([a-z]+(?:_[a-z]+)*)(?:_(\d+)|\[(\d+)\])?/} $name -> unit plain generated]} {
        return ""
    }
    set index "$plain$generated"
    return [expr {$index eq "" ? $unit : "${unit}_$index"}]
}

proc region_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName] always-on"
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "undriven" }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        set gate [gate_region $name]
        if {$gate ne ""} {
            return $gate
        }
        set master [[$inst getMaster] getName]
        set input ""
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "" || $input eq "NULL"} { return "through $master" }
        set net [$input getNet]
    }
    return "too deep"
}

# Brackets in a flat instance name are part of the name, not a pattern
proc pin_of {instance pin} {
    return [get_pins "[string map {[ \\[ ] \\]} $instance]/$pin"]
}

# Macro clock pins are added in case the timer does not list a macro among
# the registers. Their tied BIST clocks carry no clock and are left out.
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [pin_of [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]]
        if {[get_property $pin is_clock] && [llength [get_property $pin clocks]]} {
            lappend sinks $pin
        }
    }
}
set sinks [lsort -unique $sinks]

# Latency is the mean of the early and late arrival, which takes the OCV
# derate out again.
proc latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

proc clock_of {pin} {
    set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    return [join $names ,]
}

set regions {}
foreach pin $sinks {
    set region [region_of [sta::sta_to_db_pin $pin]]
    set clock [clock_of $pin]
    set time [latency $pin]
    if {$time eq ""} {
        puts $out [join [list unclocked $mode $corner [get_full_name $pin] $region] \t]
        continue
    }
    dict lappend regions [list $clock $region] $time
}

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] [format %.4f $low] [format %.4f $high] [format %.4f $mean] \
                 [format %.4f [expr {$high - $low}]]]
}

set domains {}
dict for {key times} $regions {
    lassign $key clock region
    puts $out [join [list region $mode $corner $region $clock {*}[spread $times]] \t]
    dict lappend domains $clock {*}$times
}
dict for {clock times} $domains {
    puts $out [join [list domain $mode $corner $clock {*}[spread $times]] \t]
}

# =============================================================================
# PCS port flops
# =============================================================================
proc port_registers {cells} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
            if {[get_property $pin is_register_clock]} { lappend found $pin }
        }
    }
    return $found
}

foreach port [lmap port [get_ports {pcs_txd[*] pcs_tx_en pcs_tx_er}] { get_full_name $port }] {
    set registers [port_registers [get_fanin -to [get_ports $port] -startpoints_only -only_cells -flat]]
    foreach pin $registers {
        puts $out [join [list pcs $mode $corner $port [get_full_name $pin] [format %.4f [latency $pin]]] \t]
    }
    if {![llength $registers]} { puts $out [join [list pcs $mode $corner $port none] \t] }
}
set registers [port_registers [get_fanout -from [get_ports pcs_tx_hold] -endpoints_only -only_cells -flat]]
foreach pin $registers {
    puts $out [join [list pcs $mode $corner pcs_tx_hold [get_full_name $pin] [format %.4f [latency $pin]]] \t]
}
if {![llength $registers]} { puts $out [join [list pcs $mode $corner pcs_tx_hold none] \t] }

# =============================================================================
# Gate enables
# =============================================================================
# The clock gating check of an integrated gate is the setup and hold check at
# its GATE pin.
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set gate [gate_region $name]
    if {$gate eq ""} continue
    if {[[$inst getMaster] findMTerm GATE] eq "NULL"} continue
    set pin [pin_of $name GATE]
    puts $out [join [list gate $mode $corner $gate $name \
                         [format %.4f [get_property $pin slack_max]] \
                         [format %.4f [get_property $pin slack_min]]] \t]
}

# =============================================================================
# Latency by tree level
# =============================================================================
# Each sink's path is cut at the trunk centre, its branch, the input and root
# of its tree (a regional gate and its drive buffer, a tap or a macro group),
# the local tree's leaf driver and a synthesis gate. A level that a path does
# not pass is left out of that sink's steps.
proc clock_chain {iterm} {
    set chain [list $iterm]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $chain]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set chain [linsert $chain 0 $input $driver]
        set net [$input getNet]
    }
    return ""
}

proc iterm_path {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set arrivals {}
proc arrival_at {iterm} {
    global arrivals
    set name [iterm_path $iterm]
    if {![dict exists $arrivals $name]} {
        set pin [pin_of [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
        dict set arrivals $name [expr {[llength $pin] ? [latency $pin] : ""}]
    }
    return [dict get $arrivals $name]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set level_names {centre branch input root leaf gate sink}
set levels {}
set pad_tree {}
set tree_clock {}
foreach pin $sinks {
    set sink [sta::sta_to_db_pin $pin]
    set traced [clock_chain $sink]
    if {$traced eq ""} {
        puts $out [join [list untraced $mode $corner [get_full_name $pin]] \t]
        continue
    }
    lassign $traced port chain

    # Points of the path by level, from the port down
    set tree ""
    set top ""
    set points {}
    set on_path {}
    set previous ""
    foreach iterm $chain {
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set output [$iterm isOutputSignal]
        set gate [gate_region $name]
        set synthesis [expr {$gate eq "" && [[$inst getMaster] findMTerm GCLK] ne "NULL"}]
        if {$iterm eq $sink} {
            if {![dict exists $points gate] && $previous ne ""} { dict set points leaf $previous }
            dict set points sink $iterm
        } elseif {$tree eq "" && ($gate ne "" || [regexp {^clock_(tap|macro)_} $name])} {
            set tree [expr {$gate ne "" ? $gate : [regsub {^clock_} $name {}]}]
            set top [expr {$gate ne "" ? "clock_drive_*" : $name}]
            dict set points input $iterm
        } elseif {!$output} {
            if {$synthesis && ![dict exists $points gate]} { dict set points leaf $previous }
        } elseif {[regexp {^clock_trunk_\w+_branch_\d+$} $name]} {
            dict set points branch $iterm
        } elseif {[string match clock_trunk_* $name]} {
            dict set points centre $iterm
        } elseif {[string match clock_pad_* $name]} {
            lappend on_path $name [expr {$tree eq "" ? "ahead" : "inside"}]
        } elseif {$top ne "" && ![dict exists $points root] && [string match $top $name]} {
            dict set points root $iterm
        } elseif {$synthesis && ![dict exists $points gate]} {
            dict set points gate $iterm
        }
        if {$output} { set previous $iterm }
    }

    # A port's own tree (clk_rx) has no input, and all its pads are inside it
    if {$tree eq ""} {
        set tree $port
        set on_path [string map {ahead inside} $on_path]
    }
    dict set tree_clock $tree [clock_of $pin]
    foreach {pad where} $on_path {
        dict set pad_tree $pad [list $tree $where]
    }

    set last 0.0
    foreach level $level_names {
        if {![dict exists $points $level]} continue
        set iterm [dict get $points $level]
        set time [arrival_at $iterm]
        if {$time eq ""} {
            puts $out [join [list untimed $mode $corner [iterm_path $iterm] $tree] \t]
            break
        }
        dict lappend levels [list $tree $level] [list [iterm_path $iterm] $time [expr {$time - $last}]]
        set last $time
    }
}

dict for {key points} $levels {
    lassign $key tree level
    set times [lmap point $points { lindex $point 1 }]
    set steps [lmap point $points { lindex $point 2 }]
    set count [llength [lsort -unique [lmap point $points { lindex $point 0 }]]]
    puts $out [join [list level $mode $corner [dict get $tree_clock $tree] $tree $level $count [llength $points] \
                         [format %.4f [mean_of $times]] [format %.4f [tcl::mathfunc::max {*}$times]] \
                         [format %.4f [mean_of $steps]]] \t]
}

# =============================================================================
# Balancing pads
# =============================================================================
# The clock stage names its pads clock_pad_N. Pads on no sink's path are
# counted in the total only.
set pad_counts {}
dict for {pad owner} $pad_tree {
    dict incr pad_counts $owner
}
dict for {owner count} $pad_counts {
    lassign $owner tree where
    puts $out [join [list pads $mode $corner $tree $where $count] \t]
}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad_* [$inst getName]]} { incr total }
}
puts $out [join [list pads $mode $corner all total $total] \t]

puts $out [join [list end $mode $corner] \t]
close $out
