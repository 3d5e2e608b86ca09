# =============================================================================
# port_timing.tcl : port checks and clock-to-output, as Liberty arcs take them
# =============================================================================

# Each figure is taken as write_timing_model takes it, so that a database and
# the model written from it give the same number for the same path. An
# input's setup figure is the data arrival less the capture latency plus the
# setup time, and its hold figure is the capture latency less the data arrival
# plus the hold time. An output's figure is its port arrival after the
# launching edge. Uncertainty is left out on both sides.

proc port_timing_ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Clock name and edge (rise, fall) of a path's tag, or two blanks
proc port_timing_launch {path} {
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] && $clock ne "unclocked"} {
        return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
    }
    return {}
}

proc port_timing_keep {name key value side} {
    upvar $name found
    if {![dict exists $found $key] || ($side eq "max" ? $value > [lindex [dict get $found $key] 0]
                                                      : $value < [lindex [dict get $found $key] 0])} {
        return 1
    }
    return 0
}

# One line per port, kind, clock, clock edge and port transition: port kind
# clock edge transition value_ns port_arrival_ns endpoint
proc write_port_timing {file_name {paths 20}} {
    set file [open $file_name w]
    puts $file "# port kind clock edge transition value_ns port_arrival_ns endpoint"

    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
    }

    # Inputs
    foreach port [lsort -dictionary [lmap pin [all_inputs] { get_full_name $pin }]] {
        if {$port in $clock_ports} continue
        foreach {side kind} {max setup min hold} {
            foreach transition {rise fall} {
                set found {}
                foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                                 -group_path_count $paths -endpoint_path_count $paths] {
                    if {[$end is_output_delay] || [$end target_clk] eq "NULL"} continue
                    set path  [$end path]
                    set start [$path start_path]
                    set data  [expr {[$end data_arrival_time] - [$start arrival]}]
                    set value [expr {$side eq "max" ? $data - [$end target_clk_delay] + [$end margin]
                                                    : [$end target_clk_delay] - $data + [$end margin]}]
                    set edge  [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    if {[$end is_path_delay]} { set kind_name ${kind}_max_delay } else { set kind_name $kind }
                    set key [list $kind_name [get_name [$end target_clk]] $edge $transition]
                    if {[port_timing_keep found $key $value max]} {
                        dict set found $key [list $value [$start arrival] [get_full_name [$end pin]]]
                    }
                }
                dict for {key figures} $found {
                    lassign $figures value arrival endpoint
                    puts $file "$port [join $key { }] [port_timing_ns $value] [port_timing_ns $arrival] $endpoint"
                }
            }
        }
    }

    # Outputs
    foreach port [lsort -dictionary [lmap pin [all_outputs] { get_full_name $pin }]] {
        foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
            foreach transition {rise fall} {
                set found {}
                foreach end [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side \
                                 -group_path_count $paths -endpoint_path_count $paths] {
                    set path   [$end path]
                    set launch [port_timing_launch $path]
                    if {![llength $launch]} continue
                    lassign $launch clock edge
                    set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $edge]}]
                    set key [list $kind $clock $edge $transition]
                    if {[port_timing_keep found $key $value $side]} {
                        dict set found $key [list $value [get_full_name [[$path start_path] pin]]]
                    }
                }
                dict for {key figures} $found {
                    lassign $figures value startpoint
                    puts $file "$port [join $key { }] [port_timing_ns $value] - $startpoint"
                }
            }
        }
    }
    close $file
}
