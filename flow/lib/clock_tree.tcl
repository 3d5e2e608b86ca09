# =============================================================================
# clock_tree.tcl : clock tree queries and the tree report
# =============================================================================

# =============================================================================
# Tree queries
# =============================================================================
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Delay cells serve as pads in long chains
proc is_clock_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Antenna diodes hang on clock nets too, but clock nothing
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Regional gates, not synthesis gates
proc is_regional_gate {inst} {
    return [expr {[is_clock_gate $inst] && [string match u_clock_control/* [plain_name $inst]]}]
}

proc iterm_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# The clock port and the regional gate above a pin, or the port twice for an
# always-on pin. Gates from synthesis belong to the region they sit in.
proc clock_region {iterm} {
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
            return [list $root [expr {$gate eq "" ? $root : $gate}]]
        }
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_regional_gate $inst] && $gate eq ""} {
            set gate [plain_name $inst]
            regsub {/u_cell$} $gate {} gate
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set net [$input getNet] }
        }
    }
    return {}
}

# Clock sinks below a net
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {![is_diode $inst]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# =============================================================================
# Latency
# =============================================================================
# Arrival of the rising edge at each sink in ns, midway between early and
# late, at the named corner. This is how sign-off takes a register's latency.
proc clock_latencies {iterms corner} {
    sta::worst_slack_cmd max
    set found {}
    foreach iterm $iterms {
        set name [iterm_name $iterm]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $arrivals {
            if {[dict exists $corners $corner]} {
                dict set found $name [expr {[dict get $corners $corner] * 1e9}]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# =============================================================================
# Port flops
# =============================================================================
# Registers at the ports
proc port_flops {patterns} {
    set block [ord::get_db_block]
    set flops {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set net [$bterm getNet]
            if {[$bterm getIoType] eq "OUTPUT"} {
                for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
                    set driver [clock_driver $net]
                    if {$driver eq ""} break
                    set inst [$driver getInst]
                    if {[$inst findITerm CLK] ne "NULL"} { lappend flops $inst; break }
                    set net [[$inst findITerm A] getNet]
                }
            } else {
                set pending [list $net]
                for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
                    set next {}
                    foreach net $pending {
                        foreach iterm [clock_loads $net] {
                            set inst [$iterm getInst]
                            if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                                lappend flops $inst
                            } elseif {[is_clock_buffer $inst]} {
                                lappend next [[$inst findITerm X] getNet]
                            }
                        }
                    }
                    set pending $next
                }
            }
        }
    }
    return [lsort -unique $flops]
}

# =============================================================================
# Report
# =============================================================================
# Latency, skew and gate enable slack
proc write_clock_tree_report {path corner mode} {
    set block [ord::get_db_block]

    set regions {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ni {clk_mac clk_csi clk_rx}} continue
        foreach iterm [clock_sinks [$bterm getNet]] {
            dict lappend regions [clock_region $iterm] $iterm
        }
    }

    set file [open $path w]
    puts $file "Clock tree of $::design, mode $mode, corner $corner, latency of the rising edge in ns"
    puts $file ""
    puts $file [format "%-10s %-36s %7s %7s %7s %7s %7s" clock region sinks min mean max skew]
    foreach clock {clk_mac clk_csi clk_rx} {
        set all {}
        foreach key [lsort [dict keys $regions]] {
            lassign $key root region
            if {$root ne $clock} continue
            set latency [dict values [clock_latencies [dict get $regions $key] $corner]]
            if {![llength $latency]} continue
            lappend all {*}$latency
            set low [tcl::mathfunc::min {*}$latency]
            set high [tcl::mathfunc::max {*}$latency]
            set label [expr {$region eq $clock ? "always-on" : $region}]
            puts $file [format "%-10s %-36s %7d %7.3f %7.3f %7.3f %7.3f" $clock $label [llength $latency] $low [mean $latency] $high [expr {$high - $low}]]
        }
        if {[llength $all]} {
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            puts $file [format "%-10s %-36s %7d %7.3f %7.3f %7.3f %7.3f" $clock all [llength $all] $low [mean $all] $high [expr {$high - $low}]]
        }
    }

    puts $file ""
    puts $file [format "%-60s %7s" "PCS port flop" latency]
    set pcs [lmap inst [port_flops {pcs_txd* pcs_tx_en pcs_tx_er pcs_tx_hold}] { $inst findITerm CLK }]
    dict for {name latency} [clock_latencies $pcs $corner] {
        puts $file [format "%-60s %7.3f" $name $latency]
    }

    puts $file ""
    puts $file [format "%-36s %9s %9s %9s" "regional gate" clock_pin setup hold]
    foreach inst [$block getInsts] {
        if {![is_regional_gate $inst]} continue
        set name [plain_name $inst]
        set arrival [dict values [clock_latencies [list [$inst findITerm CLK]] $corner]]
        set enable [get_pins $name/GATE]
        regsub {/u_cell$} $name {} name
        puts $file [format "%-36s %9.3f %9.3f %9.3f" $name [lindex $arrival 0] \
            [get_property $enable slack_max] [get_property $enable slack_min]]
    }
    close $file
}
