# =============================================================================
# floorplan.tcl : ctb outline, macros, pins and keep-outs
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl

read_kit
read_verilog $build_dir/synth.v
link_design $design
read_constraints
check_constraints

# Mapping buffers removed
remove_buffers
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_high /]] 0]

# =============================================================================
# Outline
# =============================================================================
# The core is the outline frozen with the RTL. The queue column (four banks,
# two channels and the spine) and the widest tier (template, packetizer gap,
# bank, east gap and express queue) must still fit in it, and the logic
# expected after scan, tree and repair is reported against the target
# utilization.
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist]  template_width
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] express_width

set column_height [expr {4 * $bank_height + 2 * $channel_height + $spine_min_height}]
set tier_width    [expr {$template_width + $packetizer_gap + $bank_width + $east_gap + $express_width}]
if {$core_height < $column_height || $core_width < $tier_width} {
    flow_error [format "the macro plan needs a core of %.0f x %.0f um" $tier_width $column_height]
}

set logic_area [expr {[cell_area] * [dict get $growth_after floorplan]}]
utl::info FLW 2 [format "expected utilization %.1f%% of the frozen core" \
    [expr {100.0 * ($logic_area + [macro_area]) / ($core_width * $core_height)}]]

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

set core_left   $core_margin_x
set core_right  [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top    [expr {$core_margin_y + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# =============================================================================
# Macros
# =============================================================================
# Macro columns and tiers
set spine_bottom [expr {$core_bottom + 2 * $bank_height + $channel_height}]
set spine_top    [expr {$core_top - 2 * $bank_height - $channel_height}]
set centre_left  [expr {ceil(($core_left + $template_width + $packetizer_gap) / $site_width) * $site_width}]

proc snap {value} {
    return [expr {round($value * 200) / 200.0}]
}

foreach {role master pattern tier column} $macro_plan {
    set inst   [find_macro $role]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]

    switch $column {
        west   { set x $core_left }
        centre { set x $centre_left }
        east   { set x [expr {$core_right - $width}] }
    }
    switch $tier {
        north_outer { set y [expr {$core_top - $height}] }
        north_inner { set y $spine_top }
        south_inner { set y [expr {$spine_bottom - $height}] }
        south_outer { set y $core_bottom }
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] \
        -orientation [dict get $tier_orientation $tier] -exact
    $inst setPlacementStatus LOCKED
}

# Macro placement checks
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [[ord::get_db_block] getCoreArea]
set macros [lmap {role master pattern tier column} $macro_plan { find_macro $role }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        flow_error "[plain_name $inst] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        flow_error "[plain_name $inst] lies outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            flow_error "[plain_name $inst] overlaps [plain_name $other]"
        }
    }
}
if {$spine_top - $spine_bottom < $spine_min_height} {
    flow_error [format "the spine is %.0f um tall, under %.0f" [expr {$spine_top - $spine_bottom}] $spine_min_height]
}

# =============================================================================
# Rows and keep-outs
# =============================================================================
# Rows clear of macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# A channel lies between the inner and outer macro of one column. Logic kept
# out of its open ends leaves the mouth to the wires that leave the channel.
foreach {outer inner} {bank_3 bank_2 bank_1 bank_0 template line_buffer_0} {
    set upper [[find_macro $outer] getBBox]
    set lower [[find_macro $inner] getBBox]
    if {[$upper yMin] < [$lower yMin]} {
        lassign [list $upper $lower] lower upper
    }
    set left   [expr {max([$upper xMin], [$lower xMin])}]
    set right  [expr {min([$upper xMax], [$lower xMax])}]
    set bottom [expr {[$lower yMax] + [dbu $macro_halo]}]
    set top    [expr {[$upper yMin] - [dbu $macro_halo]}]
    foreach {start end} [list $left [expr {$left + [dbu $mouth_length]}] [expr {$right - [dbu $mouth_length]}] $right] {
        if {$start <= [$core xMin] || $end >= [$core xMax]} continue
        set blockage [odb::dbBlockage_create [ord::get_db_block] $start $bottom $end $top]
        $blockage setSoft
    }
}

# =============================================================================
# Pins
# =============================================================================
# Pin groups by side and span
proc bit_order {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [format "%s %06d" $base $index]
    }
    return $name
}

set placed {}
foreach {pattern side from to} $pin_plan {
    set names {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {$name ni $placed} { lappend names $name }
    }
    if {![llength $names]} {
        flow_error "pin group $pattern matches no port"
    }
    set names [lsort -command {apply {{a b} { string compare [bit_order $a] [bit_order $b] }}} $names]
    lappend placed {*}$names

    set length [expr {$side in {north south} ? $die_width : $die_height}]
    set edge   [dict get {north top south bottom east right west left} $side]
    set region [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
    set_io_pin_constraint -region $region -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 4 -min_distance_in_tracks -corner_avoidance 50

# =============================================================================
# Scan flops
# =============================================================================
# The scan twins go in before the power grid, since the replacement fails on
# a database that has one
source flow/ctb/scan.tcl
scan_replace

# =============================================================================
# Result
# =============================================================================
report_stage floorplan
set file [open $report_dir/floorplan.rpt a]
puts $file [format "%-24s %.0f" planned_logic_um2 $logic_area]
puts $file [format "%-24s %.1f" planned_utilization_pct [expr {100.0 * ($logic_area + [macro_area]) / [core_area]}]]
puts $file [format "%-24s %.1f" spine_height_um [expr {$spine_top - $spine_bottom}]]
foreach {role master pattern tier column} $macro_plan {
    set inst [find_macro $role]
    lassign [$inst getLocation] x y
    puts $file [format "%-24s %-46s %9.2f %9.2f %s" macro_$role [plain_name $inst] [microns $x] [microns $y] [$inst getOrient]]
}
close $file

save_stage floorplan
