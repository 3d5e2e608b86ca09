# =============================================================================
# clock.tcl : ctb clock trunk, regional gates and local trees
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clock_tree.tcl

load_stage place
set block [ord::get_db_block]

# Clock nets are estimated with the figures that extraction gave them at the
# slow corner in run r19 (0.161 fF/um inside the trees, 0.174 fF/um on the
# leaves). Metal5's own figures, used before, put every level of a local
# tree 50 to 100% early. The resistance is the value that best predicts
# r19's extracted latencies from a placement estimate (mean error 0.07 ns
# late, standard deviation 0.11 ns, against 0.33 ns early and 0.17 ns).
set_wire_rc -clock -resistance 1.2e-3 -capacitance 1.668e-4

# =============================================================================
# Cells and nets
# =============================================================================
proc new_clock_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Pin centroid in database units
# A macro counts by its pin. Pads ahead of a line buffer's clock pin were
# placed at the macro's middle, and legalizing put them by turns above and
# below it, 280 um apart, which made the pin 1.8 ns late (run r13).
proc pin_centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [mean $xs] [mean $ys]]
}

# A buffer at the centre of the pins it takes over from their net. The net
# takes the buffer's name with clknet_ in front, since a SPEF reader takes a
# net named like an instance for that instance's pin.
proc buffer_loads {name master iterms} {
    set source [[lindex $iterms 0] getNet]
    set buffer [new_clock_buffer $name $master {*}[pin_centroid $iterms]]
    set net [new_clock_net [regsub {^(clock|clkbuf)_} $name clknet_]]
    move_loads $iterms $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    return $buffer
}

# K-means pin groups, seeded west to east
proc cluster_pins {iterms count} {
    set points [lmap iterm $iterms { list $iterm {*}[pin_centroid [list $iterm]] }]
    set points [lsort -real -index 1 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $points [expr {(2 * $k + 1) * [llength $points] / (2 * $count)}]] 1 2]
    }
    for {set round 0} {$round < 30} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point iterm x y
            set best 0
            set nearest 1e30
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $nearest} { set nearest $distance; set best $k }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set centres [lmap group $groups centre $centres {
            if {![llength $group]} { set centre } else {
                list [mean [lmap point $group { lindex $point 1 }]] [mean [lmap point $group { lindex $point 2 }]]
            }
        }]
    }
    set result {}
    foreach group $groups {
        if {[llength $group]} { lappend result [lmap point $group { lindex $point 0 }] }
    }
    return $result
}

# =============================================================================
# Settings
# =============================================================================
# With the wire figures above, the stage's estimate reads the extracted
# latency, so it aims at the specification's figure
set clock_target_ns     2.40
set trunk_buffer        sg13g2_buf_16
set trunk_spacing       500.0
set branch_buffer       sg13g2_buf_16
set branch_fanout       6
set tap_buffer          sg13g2_buf_16
set tap_sinks           350
set macro_buffer        sg13g2_buf_8
set pad_buffer          sg13g2_buf_4
set setup_margin        0.05
set hold_margin         0.08

# Liberty's fanout limit of 8 holds for clock nets too. A leaf takes 7
# registers, which leaves room for a macro's clock pin. A group is split
# further while its half-perimeter exceeds the span, since without a limit a
# buffer drove children 600 um apart, 0.38 ns later at the far one than at
# the near ones (trial of this stage on run r20's placement).
set tree_buffer         sg13g2_buf_8
set leaf_fanout         7
set tree_fanout         8
set leaf_span           [dbu 150]
set tree_span           [dbu 300]

# The leaves of the trees on a clock port drive through blanking, so they
# take sg13g2_buf_4, which switches half the internal energy of
# sg13g2_buf_8 and still drives a leaf of 7 registers at 0.11 ns of slew at
# the typical corner. A gated tree keeps sg13g2_buf_8 leaves.
set always_on_leaf_buffer sg13g2_buf_4
set always_on_tap_buffer  sg13g2_buf_8

# A leaf driver farther than this from the middle of its sinks moves there,
# and a sink farther than this from its leaf mates tries another leaf. One
# that finds none and lies beyond leaf_alone_reach gets a buffer of its own.
set leaf_driver_reach   40
set leaf_sink_reach     120
set leaf_alone_reach    200
set leaf_buffer         sg13g2_buf_4

# =============================================================================
# Floorplan references
# =============================================================================
# The trunk runs along the middle of the spine, between the inner banks, and
# ends at the middle of the queue column.
set spine_bottom [[[find_macro bank_0] getBBox] yMax]
set spine_top    [[[find_macro bank_2] getBBox] yMin]
set spine_y      [expr {($spine_bottom + $spine_top) / 2}]
set queue_box    [[find_macro bank_2] getBBox]
set centre_x     [expr {([$queue_box xMin] + [$queue_box xMax]) / 2}]

proc pin_point {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 20])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 20])}]
    return [list $x $y]
}

# =============================================================================
# Regional gates
# =============================================================================
# Each gate moves to the centre of the sinks it drives, where its tree
# starts. Synthesis left them beside their enable flops, and a gate from
# synthesis 260 um from its registers across bank 2 put two macro crossings
# into their clock (run r19).
set gates {}
set enable_gates {}
foreach inst [$block getInsts] {
    if {[is_regional_gate $inst]} { lappend gates $inst } elseif {[is_clock_gate $inst]} { lappend enable_gates $inst }
}
foreach inst [concat $enable_gates $gates] {
    set loads [clock_loads [[$inst findITerm GCLK] getNet]]
    lassign [pin_centroid $loads] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# A centre can fall on a macro. The gates are legalized before their drive
# buffers go beside them, or the legalizer pushes a gate and its buffer to
# opposite sides of the macro (350 um apart on bank 3 in run r04).
detailed_placement

# =============================================================================
# Macro groups
# =============================================================================
# The registers that capture a macro's read data (behind a repair buffer or
# an enable multiplexer, if any) get a buffer of their own, and the macro's
# clock pin joins the leaf of their tree nearest to it once the tree is
# built, so that the pin and the registers are one leaf apart at most.
proc capture_pins {macro clock_net} {
    set captures {}
    set pending {}
    foreach output [$macro getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
    for {set depth 0} {$depth < 3 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach load [clock_loads $net] {
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[[$load getMTerm] getName] eq "D" && [[$inst findITerm CLK] getNet] eq $clock_net} {
                        lappend captures [$inst findITerm CLK]
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set pending [lsort -unique $next]
    }
    return [lsort -unique $captures]
}

set macro_nets {}
set macro_pins {}
foreach {role master pattern tier column} $macro_plan {
    set inst [find_macro $role]
    foreach clock_pin [$inst getITerms] {
        if {[[$clock_pin getMTerm] getName] ni {A_CLK B_CLK} || [$clock_pin getNet] eq "NULL"} continue
        if {![llength [clock_region $clock_pin]]} continue
        set captures [capture_pins $inst [$clock_pin getNet]]
        if {![llength $captures]} continue
        set port [string index [[$clock_pin getMTerm] getName] 0]
        set buffer [buffer_loads clock_macro_${role}_$port $macro_buffer $captures]
        set net [[$buffer findITerm X] getNet]
        lappend macro_nets $net
        dict set macro_pins $net $clock_pin
        $clock_pin disconnect
        utl::info FLW 40 "$role port $port: clock pin and [llength $captures] capture registers on [$net getName]"
    }
}

# =============================================================================
# Taps
# =============================================================================
# Sinks that hang on a regional gate with more than tap_sinks of them are
# split by location into groups of about tap_sinks, each on a tap buffer at
# its centre. The clock gates that synthesis adds on register enables count
# as sinks here.
proc tap_sinks {net prefix {kind all} {size ""}} {
    global tap_sinks tap_buffer always_on_tap_buffer
    set master [expr {$kind eq "all" ? $tap_buffer : $always_on_tap_buffer}]
    if {$size eq ""} { set size $tap_sinks }
    set sinks {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[is_regional_gate $inst] || [is_clock_buffer $inst]} continue
        if {$kind eq "gates" && ![is_clock_gate $inst]} continue
        if {$kind eq "registers" && [is_clock_gate $inst]} continue
        lappend sinks $iterm
    }
    if {![llength $sinks]} { return {} }
    set count [expr {max(1, round([llength $sinks] / double($size)))}]
    set nets {}
    foreach group [cluster_pins $sinks $count] {
        set buffer [buffer_loads ${prefix}_[llength $nets] $master $group]
        lappend nets [[$buffer findITerm X] getNet]
    }
    utl::info FLW 41 "[$net getName]: [llength $sinks] sinks on [llength $nets] taps"
    return $nets
}

# Every regional gate drives its region through one strong buffer beside it.
# Routed, a gate's own output reached 0.65 ns with 0.1 pF on it.
set tap_nets {}
set gate_nets {}
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set name [lindex [split [regsub {/u_cell$} [plain_name $gate] {}] /] end]
    set tapped [expr {[llength [clock_loads $net]] > $tap_sinks}]
    if {$tapped} {
        lappend tap_nets {*}[tap_sinks $net clock_tap_$name]
    }
    set drive [buffer_loads clock_drive_$name $branch_buffer [clock_loads $net]]
    $drive setLocation {*}[$gate getLocation]
    if {!$tapped} {
        lappend gate_nets [[$drive findITerm X] getNet]
    }
}

# The sinks on a clock port run through blanking. Its registers and its
# synthesis gates go on taps of their own, so that each tap can be brought to
# its domain's target by pads at its input alone. On one shared tap in run
# r23, the gated registers ended 0.3 ns after the ungated ones on average,
# and the ungated registers spread over 0.32 ns across the die, which set
# clk_mac's skew. The registers are split by location into taps of about
# always_on_tap_sinks and the gates into taps of about always_on_gate_sinks.
# One tap for all 25 of clk_mac's gates, from the line buffer in the west to
# the express ingress in the east, put four buffer levels above them, since
# the spans left the far groups one buffer each (trial on this placement).
set always_on_tap_sinks 32
set always_on_gate_sinks 6
set always_on_gate_taps {}
foreach port {clk_mac clk_csi clk_rx} {
    set net [[$block findBTerm $port] getNet]
    lappend tap_nets {*}[tap_sinks $net clock_tap_$port registers $always_on_tap_sinks]
    set gate_taps [tap_sinks $net clock_tap_${port}_gates gates $always_on_gate_sinks]
    lappend tap_nets {*}$gate_taps
    lappend always_on_gate_taps {*}$gate_taps
}

# =============================================================================
# Trunks
# =============================================================================
# clk_mac runs from its pin in the east along the spine to the centre of the
# queue column, with a buffer every trunk_spacing at most. clk_csi and clk_rx
# get one root buffer beside their pins. The last buffer of a trunk drives
# the branches.
set trunk_nets {}
proc build_trunk {port points} {
    global trunk_buffer trunk_nets
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [clock_loads $net]
    lappend trunk_nets $net
    set index 0
    foreach point $points {
        set buffer [new_clock_buffer clock_trunk_${port}_$index $trunk_buffer {*}$point]
        [$buffer findITerm A] connect $net
        set net [new_clock_net clknet_trunk_${port}_$index]
        [$buffer findITerm X] connect $net
        lappend trunk_nets $net
        incr index
    }
    move_loads $loads $net
    return $net
}

lassign [pin_point clk_mac] mac_x mac_y
set length [expr {$mac_x - $centre_x}]
set steps  [expr {int(ceil([microns $length] / $trunk_spacing))}]
set points [list [list $mac_x $mac_y]]
for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$mac_x - $step * $length / double($steps)}] $spine_y]
}
set mac_centre [build_trunk clk_mac $points]
set csi_centre [build_trunk clk_csi [list [pin_point clk_csi]]]
set rx_centre  [build_trunk clk_rx [list [pin_point clk_rx]]]

# =============================================================================
# Branches
# =============================================================================
# The targets of a trunk (gates, taps and macro groups) are grouped by
# location, at most branch_fanout to a group, and each group gets a branch
# buffer at its centre. A trunk with branch_fanout targets or fewer drives
# them itself. clk_csi's and clk_rx's single branch buffers only repeated
# their root buffers and added 0.2 ns to domains whose insertion limit
# clk_rx missed (2.809 ns in run r23).
set branch_nets {}
set feed_nets {}
foreach centre [list $mac_centre $csi_centre $rx_centre] {
    set targets [clock_loads $centre]
    if {[llength $targets] <= $branch_fanout} {
        lappend feed_nets $centre
        continue
    }
    set count [expr {int(ceil([llength $targets] / double($branch_fanout)))}]
    if {$count > 8} {
        flow_error "[$centre getName] needs $count branches, over the fanout limit"
    }
    set index 0
    foreach group [cluster_pins $targets $count] {
        set buffer [buffer_loads [regsub {^clknet_} [$centre getName] clock_]_branch_$index $branch_buffer $group]
        lappend branch_nets [[$buffer findITerm X] getNet]
        lappend feed_nets [[$buffer findITerm X] getNet]
        incr index
    }
}

# =============================================================================
# Non-default rule
# =============================================================================
# Double width and spacing on Metal5 and TopMetal1
set tech [ord::get_db_tech]
set rule_width {}
set rule_spacing {}
foreach layer {Metal5 TopMetal1} {
    set tech_layer [$tech findLayer $layer]
    lappend rule_width   $layer [expr {2 * [microns [$tech_layer getWidth]]}]
    lappend rule_spacing $layer [expr {2 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $rule_width -spacing $rule_spacing

# A port net runs from its pin to the first buffer beside it and keeps the
# default rule. With the rule, clk_rx's wide end reached beyond the die (run
# r13), so the eco stage routed it again without the rule, and the trunk
# report counted that as a changed trunk net (run r23).
foreach net [concat $trunk_nets $branch_nets] {
    if {[llength [$net getBTerms]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The script's clock cells are legalized once and then stay where they are.
# The gates' drive buffers are held too: left free, the later legalizing
# around the local trees moved bank 3's 300 um from its gate (run r07).
detailed_placement
foreach net [concat $trunk_nets $branch_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] || [is_clock_gate $inst]} { $inst setPlacementStatus FIRM }
    }
}
foreach gate $gates {
    foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
        [$iterm getInst] setPlacementStatus FIRM
    }
}

# =============================================================================
# Local trees
# =============================================================================
# Only the listed nets get a tree. Everything above them is the script's.
# Each clock gate from synthesis gets a tree of its own below it.
set enable_nets [lmap inst $enable_gates { [$inst findITerm GCLK] getNet }]
set local_nets [concat $gate_nets $macro_nets $tap_nets $enable_nets]

# A local tree groups the sinks into leaves of at most leaf_fanout and the
# buffers of each level into groups of at most tree_fanout, by cutting the
# set in halves across its wider side, with a buffer at each group's centre.
# OpenROAD's tree builder, used before, branched in two at every level, and
# the deepest registers sat 8 buffers below their gate, at 0.2 to 0.3 ns a
# level extracted (run r19).
proc halves {points limit span} {
    if {[llength $points] < 2} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $limit && $width + $height <= $span} { return [list $points] }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set groups [expr {max(2, int(ceil([llength $points] / double($limit))))}]
    set cut [expr {max(1, int(round([llength $points] * ($groups / 2) / double($groups))))}]
    return [concat [halves [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] [halves [lrange $sorted $cut end] $limit $span]]
}

set tree_buffers 0
# The script's own subtrees (taps and macro groups) stay on the root net.
proc build_tree {net leaf_master} {
    global tree_buffer leaf_fanout tree_fanout leaf_span tree_span tree_buffers
    set limit $leaf_fanout
    set span $leaf_span
    set master $leaf_master
    while 1 {
        set loads {}
        set held 0
        foreach iterm [clock_loads $net] {
            if {[string match clock_* [[$iterm getInst] getName]]} { incr held } else { lappend loads $iterm }
        }
        if {[llength $loads] + $held <= $limit || [llength $loads] < 2} break
        set points [lmap iterm $loads { list $iterm {*}[pin_centroid [list $iterm]] }]
        set groups [halves $points $limit $span]
        if {[llength $groups] == [llength $points]} { set groups [halves $points $limit 1e12] }
        foreach group $groups {
            buffer_loads clkbuf_tree_$tree_buffers $master [lmap point $group { lindex $point 0 }]
            incr tree_buffers
        }
        set master $tree_buffer
        set limit $tree_fanout
        set span $tree_span
    }
}

foreach net $local_nets {
    if {[regexp {^clknet_tap_clk_(mac|csi|rx)_} [$net getName]]} {
        build_tree $net $always_on_leaf_buffer
    } else {
        build_tree $net $tree_buffer
    }
}

# A gate from synthesis drives its tree through a buffer beside it. Its
# output stage is weak, and took 0.56 ns with eight buffers spread over its
# registers on it (trial of this stage on run r20's placement).
foreach gate $enable_gates {
    set net [[$gate findITerm GCLK] getNet]
    if {[llength [clock_loads $net]] < 2} continue
    set root [buffer_loads clkbuf_tree_$tree_buffers $tree_buffer [clock_loads $net]]
    $root setLocation {*}[$gate getLocation]
    incr tree_buffers
}
utl::info FLW 47 "[llength $local_nets] local trees, $tree_buffers buffers"
detailed_placement

# Every macro clock pin joins the nearest register leaf of the tree it
# belongs to: its capture registers' tree for a macro group, or else the tree
# of the tap or gate it was left on. A leaf holds 7 sinks at most, so it can
# take one pin, and the buffers left without a load go.
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set below {}
        foreach iterm [clock_loads $net] {
            if {[is_clock_buffer [$iterm getInst]]} { lappend below [[[$iterm getInst] findITerm X] getNet] }
        }
        if {[llength $below]} { lappend pending {*}$below } else { lappend leaves $net }
    }
    return $leaves
}

proc has_register {net} {
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {![is_clock_buffer $inst] && ![[$inst getMaster] isBlock]} { return 1 }
    }
    return 0
}

proc tree_root {net roots} {
    while {$net ni $roots} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc prune_buffers {net} {
    while {![llength [clock_loads $net]]} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} return
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set joins [dict values [dict map {net clock_pin} $macro_pins { list $net $clock_pin }]]
foreach {role master pattern tier column} $macro_plan {
    foreach clock_pin [[find_macro $role] getITerms] {
        if {[[$clock_pin getMTerm] getName] ni {A_CLK B_CLK} || [$clock_pin getNet] eq "NULL"} continue
        if {[has_register [$clock_pin getNet]]} continue
        set root [tree_root [$clock_pin getNet] $local_nets]
        if {$root ne ""} { lappend joins [list $root $clock_pin] }
    }
}
foreach join $joins {
    lassign $join root clock_pin
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e30
    foreach leaf [leaf_nets $root] {
        if {![has_register $leaf] || [llength [clock_loads $leaf]] >= 8} continue
        lassign [pin_centroid [list [clock_driver $leaf]]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} { set nearest $distance; set best $leaf }
    }
    set old [$clock_pin getNet]
    if {$old ne "NULL"} {
        $clock_pin disconnect
        prune_buffers $old
    }
    $clock_pin connect $best
    utl::info FLW 44 "[iterm_name $clock_pin] on leaf [$best getName]"
}

# Sink position. A macro counts by its clock pin, not its middle.
proc sink_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] } else { set box [[$iterm getInst] getBBox] }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Outlying sinks to a nearer leaf of the same tree. OpenROAD's tree builder
# kept a few sinks far from the rest of a cluster, such as one command FIFO flop
# 330 um from its four leaf mates, which saw 287 ps of slew at the typical
# corner (run r11). Such a sink moves to the leaf of its tree whose sinks lie
# nearest, if that leaf has room under the fanout limit. Otherwise it gets a
# leaf buffer of its own beside it, on the net above its leaf, so that it
# keeps its level in the tree. A command FIFO flop left 283 um from its
# leaf across line buffer 0 saw 197 ps at the typical corner (run r19).
proc leaf_centre {leaf {skip ""}} {
    set points [lmap iterm [clock_loads $leaf] { if {$iterm eq $skip} continue; sink_point $iterm }]
    if {![llength $points]} { return "" }
    return [list [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]]
}

set sink_moves 0
set sink_buffers 0
foreach root $local_nets {
    set leaves {}
    foreach leaf [leaf_nets $root] {
        set driver [clock_driver $leaf]
        if {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]] && [has_register $leaf]} { lappend leaves $leaf }
    }
    if {[llength $leaves] < 2} continue
    foreach leaf $leaves {
        foreach iterm [clock_loads $leaf] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [llength [clock_loads $leaf]] < 2} continue
            lassign [sink_point $iterm] x y
            lassign [leaf_centre $leaf $iterm] centre_x centre_y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < [dbu $leaf_sink_reach]} continue
            set best ""
            foreach other $leaves {
                if {$other eq $leaf || [llength [clock_loads $other]] >= 8} continue
                lassign [leaf_centre $other] other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $distance} { set distance $other_distance; set best $other }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                incr sink_moves
                continue
            }
            if {$distance < [dbu $leaf_alone_reach]} continue
            set above [[[[clock_driver $leaf] getInst] findITerm A] getNet]
            if {[llength [clock_loads $above]] < 8} {
                $iterm disconnect
                $iterm connect $above
            }
            buffer_loads clkbuf_sink_$sink_buffers $leaf_buffer [list $iterm]
            incr sink_buffers
        }
    }
}
utl::info FLW 49 "$sink_moves outlying sinks moved to a nearer leaf, $sink_buffers given a leaf buffer of their own"

# Leaf drivers to the middle of their sinks. OpenROAD's tree builder left
# some 280 um away across a bank, from where five flops saw 320 ps of slew at the
# typical corner (run r09).
set leaf_moves 0
foreach root $local_nets {
    foreach leaf [leaf_nets $root] {
        set driver [clock_driver $leaf]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
        set points [lmap iterm [clock_loads $leaf] { sink_point $iterm }]
        if {![llength $points]} continue
        set x [mean [lmap point $points { lindex $point 0 }]]
        set y [mean [lmap point $points { lindex $point 1 }]]
        lassign [pin_centroid [list $driver]] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) < [dbu $leaf_driver_reach]} continue
        [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
        incr leaf_moves
    }
}
utl::info FLW 48 "$leaf_moves leaf drivers moved to their sinks"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Clock gates from synthesis
# =============================================================================
# A gate and its own tree put its registers a few buffers after the sinks
# beside them. Each gate's clock pin moves up the tree it hangs on to the
# level at which its registers land nearest the mean of that tree's ungated
# sinks, on a net with room under the fanout limit.
proc ancestors {net roots} {
    set chain [list $net]
    while {$net ni $roots} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend chain $net
    }
    return $chain
}

# Loads below a net through its buffers, stopping at clock gates
proc buffered_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc ungated_sinks {net} {
    return [lmap iterm [buffered_loads $net] { if {[is_clock_gate [$iterm getInst]]} continue; set iterm }]
}

# Measure before moving gates
set arrival {}
set moves {}
foreach gate $enable_gates {
    set chain [ancestors [[$gate findITerm CLK] getNet] $local_nets]
    set root [lindex $chain end]
    if {![dict exists $arrival $root]} {
        set ungated [dict values [clock_latencies [ungated_sinks $root] $report_corner]]
        dict set arrival $root [expr {[llength $ungated] ? [mean $ungated] : ""}]
    }
    foreach net $chain {
        if {![dict exists $arrival $net]} {
            dict set arrival $net [lindex [dict values [clock_latencies [list [clock_driver $net]] $report_corner]] 0]
        }
    }
    set gated [dict values [clock_latencies [clock_sinks [[$gate findITerm GCLK] getNet]] $report_corner]]
    set target [dict get $arrival $root]
    if {![llength $gated] || $target eq ""} continue
    lappend moves $gate $chain [mean $gated] $target
}

set hoisted 0
foreach {gate chain gated target} $moves {
    set clock_pin [$gate findITerm CLK]
    set now [dict get $arrival [lindex $chain 0]]
    set best [lindex $chain 0]
    set nearest [expr {abs($gated - $target)}]
    foreach net [lrange $chain 1 end] {
        if {[llength [clock_loads $net]] >= 8} continue
        set landing [expr {$gated - ($now - [dict get $arrival $net])}]
        if {abs($landing - $target) < $nearest} {
            set nearest [expr {abs($landing - $target)}]
            set best $net
        }
    }
    if {$best eq [lindex $chain 0]} continue
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    prune_buffers $old
    incr hoisted
}
utl::info FLW 45 "[llength $enable_gates] clock gates from synthesis, $hoisted moved up their trees"
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Balance
# =============================================================================
# Every tree is measured at the slow corner. Inside a gated region the taps
# and macro groups are brought to the latest of them (or of the gate's own
# tree), and then every gate, tap and macro group on a branch to its domain's
# target, by buffers ahead of its input. A domain's target is
# clock_target_ns, or its latest region where that is later.
proc root_input {net} {
    set inst [[clock_driver $net] getInst]
    return [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
}

# A tree that no regional gate stops runs through blanking
proc always_on {net} {
    if {[is_clock_gate [[clock_driver $net] getInst]]} { return 0 }
    set region [clock_region [root_input $net]]
    return [expr {[llength $region] == 2 && [lindex $region 0] eq [lindex $region 1]}]
}

proc sink_names {net} {
    return [lmap iterm [clock_sinks $net] { iterm_name $iterm }]
}

proc mean_of {latency names} {
    set values {}
    foreach name $names {
        if {[dict exists $latency $name]} { lappend values [dict get $latency $name] }
    }
    return [expr {[llength $values] ? [mean $values] : 0.0}]
}

# Taps and macro groups below a gate
proc subtrees {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[string match clock_tap_* $name] || [string match clock_macro_* $name]} {
                lappend found [[$inst findITerm X] getNet]
            } elseif {[string match clock_drive_* $name] || [string match clock_pad_* $name]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set pad_delay 0.15
set delay_pad sg13g2_dlygate4sd3_1
set delay_pad_ns 0.60
set pad_count 0
set pads {}
proc pad_tree {net delay} {
    global pad_delay pads
    dict incr pads [$net getName] [expr {max(1, int(round($delay / $pad_delay)))}]
    return [pad_pins [list [root_input $net]] $delay]
}

set top_level {}
foreach net $feed_nets {
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
        dict set top_level [$output getNet] [lindex [clock_region $iterm] 0]
    }
}

proc measure_trees {} {
    global top_level report_corner
    set all {}
    dict for {net port} $top_level { lappend all {*}[clock_sinks $net] }
    return [clock_latencies $all $report_corner]
}

proc measure_all {} {
    set all {}
    foreach port {clk_mac clk_csi clk_rx} {
        lappend all {*}[clock_sinks [[[ord::get_db_block] findBTerm $port] getNet]]
    }
    return [clock_latencies $all $::report_corner]
}

# Pad chain ahead of pins
# A chain of 0.6 ns or more takes sg13g2_dlygate4sd3_1 cells behind its
# first pad, each for four sg13g2_buf_4 at about the same energy per edge.
# The pads ahead of the always-on taps and the regional gates run through
# blanking, and the always-on ones drew 0.65 mW at full toggle on a trial of
# this stage, 0.44 mW with the delay cells.
proc pad_pins {iterms delay} {
    global pad_buffer pad_count pad_delay delay_pad delay_pad_ns
    set steps [expr {max(1, int(round($delay / $pad_delay)))}]
    set long [expr {max(0, int(($steps - 1) * $pad_delay / $delay_pad_ns))}]
    set steps [expr {$steps - int(round($long * $delay_pad_ns / $pad_delay))}]
    for {set step 0} {$step < $steps + $long} {incr step} {
        set master [expr {$step >= 1 && $step <= $long ? $delay_pad : $pad_buffer}]
        set buffer [buffer_loads clock_pad_$pad_count $master $iterms]
        set iterms [list [$buffer findITerm A]]
        incr pad_count
    }
    return 1
}

# Within every local tree, the branches below each net are brought to the
# latest of them, from the leaves up. A gate from synthesis and a macro
# group add levels of their own, so their registers come later than the
# ungated ones beside them.
#
# On clk_csi and clk_rx a branch counts at the latency that its own pads will
# give it, and every net with two branches or more is balanced. Counted at
# its latency before its pads, a padded branch looked early to the net
# above. The receiver's gates from synthesis ended between 1.89 and 2.27 ns
# on the estimate, and clk_rx's skew came to 0.628 ns after extraction, over
# the limit of 0.6 (run r25). With the first part alone, one of three gates
# on a net of three branches ended 0.4 ns ahead of the other two (trial on
# r25's placement). On clk_mac the same rule raised the latest region, which
# sets the domain's target, from 2.52 to 2.63 ns on the estimate, and its
# latest sinks to about 2.74 ns after extraction, over the insertion limit
# (same trial). Its trees keep the first rule, which met clk_mac's limits in
# r25.
proc equalize {net latency exact} {
    global pad_delay visited goals
    if {[dict exists $visited $net]} { return [dict get $visited $net] }
    set padded 0
    set children {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} continue
        set below ""
        if {[is_clock_buffer $inst]} { set below [[$inst findITerm X] getNet] }
        if {[is_clock_gate $inst]} { set below [[$inst findITerm GCLK] getNet] }
        if {$below ne ""} {
            lassign [equalize $below $latency $exact] count mean pads
            incr padded $pads
        } else {
            set name [iterm_name $iterm]
            set count [dict exists $latency $name]
            set mean [expr {$count ? [dict get $latency $name] : 0.0}]
        }
        if {$count} { lappend children [list $iterm $count $mean] }
    }

    set total [tcl::mathop::+ 0 {*}[lmap child $children { lindex $child 1 }]]
    set sum [tcl::mathop::+ 0.0 {*}[lmap child $children { expr {[lindex $child 1] * [lindex $child 2]} }]]
    if {[llength $children] >= ($exact ? 2 : 4)} {
        if {![dict exists $goals $net]} { dict set goals $net [tcl::mathfunc::max {*}[lmap child $children { lindex $child 2 }]] }
        set latest [dict get $goals $net]
        foreach child $children {
            lassign $child iterm count mean
            if {$latest - $mean > $pad_delay / 2} {
                incr padded [pad_pins [list $iterm] [expr {$latest - $mean}]]
                if {$exact} { set sum [expr {$sum + $count * ($latest - $mean)}] }
            }
        }
    }
    set mean [expr {$total ? $sum / $total : 0.0}]
    dict set visited $net [list $total $mean 0]
    return [list $total $mean $padded]
}

# Always-on trees are left out. Their pads would run at every edge in
# blanking (101 on clk_mac in run r17, 0.59 mW of idle power), so their
# ungated sinks stay ahead of the registers behind synthesis gates. The one
# chain ahead of each always-on tap, below, costs a few pads.
set roots [lmap net $local_nets { if {$net in $enable_nets || [always_on $net]} continue; set net }]

# A net's goal is its latest branch in the first round. Measured again each
# round, the latest crept up by the branches that legalizing left a little
# late, and every round padded the rest after them (93 branches still in
# the fourth round on a trial of run r23's stage).
set goals {}
for {set round 0} {$round < 4} {incr round} {
    set latency [measure_all]
    set padded 0
    set visited {}
    foreach root $roots {
        set exact [expr {[lindex [clock_region [root_input $root]] 0] ne "clk_mac"}]
        incr padded [lindex [equalize $root $latency $exact] 2]
    }
    utl::info FLW 46 "local round $round: $padded branches padded"
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}

# The synthesis gates on a clock port's gate taps are brought to the latest
# of them by pads below each gate, which stop with the gate in blanking.
proc tap_gates {net} {
    return [lmap iterm [buffered_loads $net] { set inst [$iterm getInst]; if {![is_clock_gate $inst]} continue; set inst }]
}

set latency [measure_all]
set padded 0
foreach tap $always_on_gate_taps {
    set means {}
    foreach gate [tap_gates $tap] {
        set net [[$gate findITerm GCLK] getNet]
        set mean [mean_of $latency [sink_names $net]]
        if {$mean > 0} { dict set means $net $mean }
    }
    if {[dict size $means] < 2} continue
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {net mean} $means {
        if {$latest - $mean > $pad_delay / 2} { incr padded [pad_pins [clock_loads $net] [expr {$latest - $mean}]] }
    }
}
utl::info FLW 62 "$padded synthesis gates on clock port taps padded below the gate"
detailed_placement
estimate_parasitics -placement

set domains [dict create clk_mac $clock_target_ns clk_csi 0.0 clk_rx 0.0]
set targets {}
set before {}
for {set round 0} {$round < 5} {incr round} {
    set latency [measure_trees]
    set padded 0
    set expected {}

    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set inner [subtrees $net]
        if {![llength $inner]} continue
        set own {}
        set means {}
        foreach sub $inner {
            set names [sink_names $sub]
            lappend own {*}$names
            dict set means $sub [mean_of $latency $names]
        }
        set rest [lmap name [sink_names $net] { if {$name in $own} continue; set name }]
        if {$round == 0} { dict set goals $net [tcl::mathfunc::max {*}[dict values $means] [mean_of $latency $rest]] }
        set latest [dict get $goals $net]
        dict set expected $net $latest
        dict for {sub mean} $means {
            if {$round == 0} { dict set before $sub $mean }
            if {$latest - $mean > $pad_delay / 2} { incr padded [pad_tree $sub [expr {$latest - $mean}]] }
        }
    }

    set means {}
    dict for {net port} $top_level {
        dict set means $net [mean_of $latency [sink_names $net]]
        if {![dict exists $expected $net]} { dict set expected $net [dict get $means $net] }
    }
    if {$round == 0} {
        set before [dict merge $before $means]
        dict for {port base} $domains {
            set mine [dict filter $expected script {net value} { expr {[dict get $top_level $net] eq $port} }]
            dict set targets $port [expr {max($base, [tcl::mathfunc::max {*}[dict values $mine]])}]
            utl::info FLW 42 [format "%s: trees end between %.3f and %.3f ns before balancing, target %.3f ns" $port \
                [tcl::mathfunc::min {*}[dict values $mine]] [tcl::mathfunc::max {*}[dict values $mine]] [dict get $targets $port]]
        }
    }
    dict for {net mean} $means {
        set deficit [expr {[dict get $targets [dict get $top_level $net]] - $mean}]
        if {$deficit > $pad_delay / 2} { incr padded [pad_tree $net $deficit] }
    }

    utl::info FLW 43 "balance round $round: $padded trees padded"
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}

# =============================================================================
# PCS port flops
# =============================================================================
# The output port flops hang on a gate from synthesis in the egress region,
# whose sinks the stage's estimate reads about 0.2 ns late. They ended at
# 2.16 to 2.17 ns, under the PCS window, while clk_mac's mean was 2.39 ns
# (run r25). They are padded up to the domain's target, which sits at the
# window's middle after extraction, in groups cut in halves under the leaf
# fanout. K-means groups of 9 and 1 put 9 flops on one pad, over the
# fanout limit of 8 (run r27). The pads stop with the egress gate in
# blanking.
set output_flops [port_flops {pcs_txd* pcs_tx_en pcs_tx_er}]
set hold_flops [port_flops {pcs_tx_hold}]
set output_pins [lmap inst $output_flops { $inst findITerm CLK }]
set latency [clock_latencies $output_pins $report_corner]
set output_target [dict get $targets clk_mac]
set points [lmap iterm $output_pins { list $iterm {*}[pin_centroid [list $iterm]] }]
foreach half [halves $points $leaf_fanout 1e12] {
    set group [lmap point $half { lindex $point 0 }]
    set mean [mean_of $latency [lmap iterm $group { iterm_name $iterm }]]
    utl::info FLW 63 [format "%d output port flops at %.3f ns, target %.3f ns" [llength $group] $mean $output_target]
    if {$output_target - $mean > $pad_delay / 2} { pad_pins $group [expr {$output_target - $mean}] }
}
detailed_placement
estimate_parasitics -placement

# pcs_tx_hold's register samples at every edge, so it stays on the always-on
# tree. It is padded alone to the output port flops' mean, to the nearest
# pad, since the PCS window holds for all eleven.
set latency [clock_latencies [concat $output_pins [lmap inst $hold_flops { $inst findITerm CLK }]] $report_corner]
set output_mean [mean_of $latency [lmap iterm $output_pins { iterm_name $iterm }]]
foreach inst $hold_flops {
    set clock_pin [$inst findITerm CLK]
    set early [expr {$output_mean - [dict get $latency [iterm_name $clock_pin]]}]
    utl::info FLW 61 [format "%s: %.3f ns ahead of the output port flops" [plain_name $inst] $early]
    if {$early > $pad_delay / 2} { pad_pins [list $clock_pin] $early }
}
detailed_placement
estimate_parasitics -placement

# Balance report
set latency [measure_trees]
file mkdir $report_dir
set file [open $report_dir/clock_balance.rpt w]
puts $file [format "%-44s %7s %9s %9s %5s" tree sinks before after pads]
dict for {net mean} $before {
    set names [sink_names $net]
    set name [$net getName]
    puts $file [format "%-44s %7d %9.3f %9.3f %5d" $name [llength $names] $mean [mean_of $latency $names] \
        [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]]
}
close $file

# =============================================================================
# Repair
# =============================================================================
# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on the scan nets, and the lockup latches, drive wires that
# cross regions, which left slews of up to 2.75 ns at their scan inputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_violations.rpt
connect_supplies

# =============================================================================
# Result
# =============================================================================
estimate_parasitics -placement
report_stage cts
report_stage_timing cts
write_clock_tree_report $report_dir/clock_tree_cts.rpt $report_corner func
save_stage cts
