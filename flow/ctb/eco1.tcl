# =============================================================================
# eco1.tcl : ECO 1, STATUS queue bits on the released database
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clock_tree.tcl

set start_db    $::env(ECO1_START)
set start_spef  $::env(ECO1_START_SPEF)
set unit_data   $::env(ECO1_UNIT)
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set or_cell     sg13g2_or2_2
file mkdir $report_dir

# The release's eco stage holds the clock trunk while it routes. Its
# procedures are taken from that script without running it, so that the
# frozen script stays as it is.
set file [open flow/ctb/eco.tcl]
set command ""
foreach line [split [read $file] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} { eval $command }
    set command ""
}
close $file

proc count_line {name value} {
    set file [open $::report_dir/eco1.rpt a]
    puts $file [format "%-24s %s" $name $value]
    close $file
    puts [format "%-24s %s" $name $value]
}

proc db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { flow_error "no instance $name in the database" }
    return $inst
}

# =============================================================================
# Released database
# =============================================================================
read_kit
read_db $start_db
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
foreach pass {1 2} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner [string map [list CORNER $corner] $start_spef]
    }
    if {$pass == 1} { read_constraints }
}
file delete $report_dir/eco1.rpt

# Status read paths before the change
set status_ends [get_pins -of_objects [get_cells u_status_port/sts_rdata*_reg] -filter "direction == input && name == D"]
report_checks -path_delay max -to $status_ends -group_path_count 3 -format full -digits 3 > $report_dir/eco1_before.timing.rpt
count_line status_read_slack_before_ns [format %.3f [get_property [lindex [find_timing_paths -to $status_ends -path_delay max] 0] slack]]

# =============================================================================
# Trunk held as routed
# =============================================================================
find_trunk_rules
write_def -version 5.8 $build_dir/eco1_trunk.def
set trunk_patches [trunk_patches $build_dir/eco1_trunk.def [lmap {net rule} $trunk_rules { $net getName }]]
set held_nets [lmap {net rule} $trunk_rules { set net }]
set_trunk_rules 0
global_route -start_incremental
set before [cell_states]

# =============================================================================
# New cells
# =============================================================================
# The unit's cells come from its own synthesis. Each of its inputs is a
# register of the released database, found by name. Synthesis merged some
# of the sequencer's registers with equal ones and kept the other name:
# stream with tx_stream, next_stream with the prefetch's q_rd_stream, and
# express with sym_express. The register address bits 1 to 4 are named
# reg_rd_addr. The equivalence check of the final netlist proves each choice.
proc unit_source {port} {
    set sequencer u_preemption_merge/u_sequencer
    switch -regexp -matchvar match -- $port {
        {^read_address\[([05])\]$}    { return [list u_status_port/read_address\[[lindex $match 1]\]_reg Q] }
        {^read_address\[(\d)\]$}      { return [list u_status_port/reg_rd_addr\[[lindex $match 1]\]_reg Q] }
        {^free_words\[(\d+)\]$}       { return [list u_frame_queue/free_words\[[lindex $match 1]\]_reg Q] }
        {^next_valid$}                 { return [list $sequencer/next_valid_reg Q] }
        {^stream_open$}                { return [list $sequencer/stream_open_reg Q] }
        {^preempted$}                  { return [list $sequencer/preempted_reg Q] }
        {^phase\[(\d)\]$}             { return [list $sequencer/phase\[[lindex $match 1]\]_reg Q] }
        {^next_stream\[(\d)\]$}       { return [list u_preemption_merge/q_rd_stream\[[lindex $match 1]\]_reg Q] }
        {^stream\[(\d)\]$}            { return [list u_preemption_merge/tx_stream\[[lindex $match 1]\]_reg Q] }
        {^express$}                    { return [list u_preemption_merge/sym_express_reg Q] }
        {^frame_sent$}                 { return [list u_preemption_merge/ev_frame_sent_reg Q] }
        {^frame_sent_stream\[(\d)\]$} { return [list u_preemption_merge/ev_stream\[[lindex $match 1]\]_reg Q] }
        {^express_used\[(\d)\]$}      { return [list u_express_ingress/used\[[lindex $match 1]\]_reg Q] }
        {^express_valid$}              { return [list port exp_tvalid] }
    }
    flow_error "unit input $port has no source"
}

source $unit_data
set block [ord::get_db_block]
set nets {}
foreach {name source} $unit_inputs {
    lassign $source kind object
    if {$kind ne "port"} { flow_error "unit input $name from $kind $object is not handled" }
    lassign [unit_source $object] inst pin
    if {$inst eq "port"} {
        # The port's own input buffer drives the logic inside
        set loads [[[$block findBTerm $pin] getNet] getITerms]
        if {[llength $loads] != 1} { flow_error "port $pin has [llength $loads] loads, not its input buffer alone" }
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    } else {
        set net [[[find_inst $inst] findITerm $pin] getNet]
    }
    if {$net eq "NULL"} { flow_error "$inst/$pin has no net" }
    dict set nets $name $net
}

set added {}
set index 0
foreach cell $unit_cells {
    lassign $cell name type pins
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} { flow_error "no master $type" }
    set inst [odb::dbInst_create $block $master eco1_cell_$index]
    incr index
    dict for {pin name} $pins {
        if {![dict exists $nets $name]} {
            dict set nets $name [odb::dbNet_create $block eco1_net_[dict size $nets]]
        }
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
    lappend added $inst
}
count_line unit_cells [llength $added]

# Each output is ORed into the data input of the register that it changes
set targets {}
foreach {name readers} $unit_outputs {
    if {[regexp {^queue_word\[(\d+)\]$} $name -> bit]} {
        set target u_status_port/sts_rdata\[$bit\]_reg
    } elseif {$name eq "express_wake"} {
        set target u_clock_control/status_enable_reg
    } else {
        flow_error "unit output $name has no target"
    }
    set data [[find_inst $target] findITerm D]
    set old [$data getNet]
    set new [odb::dbNet_create $block eco1_data_[llength $targets]]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $or_cell] eco1_or_[llength $targets]]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect [dict get $nets $name]
    [$gate findITerm X] connect $new
    $data disconnect
    $data connect $new
    lappend added $gate
    lappend targets $target
}
count_line or_gates [llength $targets]
count_line cells_added_logic [llength $added]

# =============================================================================
# Placement
# =============================================================================
# Each new cell starts at the middle of the pins that it connects, gates
# beside their register first, and fill gives way in a window around the
# cells. Every other cell stays locked where it is.
proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach round {1 2 3} {
    foreach inst $added {
        if {[dict exists $placed [$inst getName]]} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ($peer in $added && ![dict exists $placed [$peer getName]])} continue
                lappend points [iterm_point $other]
            }
        }
        if {![llength $points]} continue
        set x [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
        set y [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $added]} { flow_error "[expr {[llength $added] - [dict size $placed]}] new cells found no place" }

# Fanout within the Liberty limit of 8. A net that the change loads beyond it
# gets a buffer for the new loads, and a new net one for each group of seven.
set fanout_buffers 0
set loaded [dict values $nets]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend loaded [$iterm getNet] }
    }
}
foreach net [lsort -unique $loaded] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} continue
    set moved [lmap iterm $loads { expr {([$iterm getInst] in $added) ? $iterm : [continue]} }]
    if {[llength $moved] == [llength $loads]} { set moved [lrange $moved 7 end] }
    while {[llength $moved]} {
        set group [lrange $moved 0 6]
        set moved [lrange $moved 7 end]
        lassign [iterm_point [lindex $group 0]] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap iterm $group { pin_name $iterm }]] \
            -location [list [microns $x] [microns $y]] -buffer_name eco1_fanout_$fanout_buffers -net_name eco1_fanout_net_$fanout_buffers]
        lappend added [sta::sta_to_db_inst $buffer]
        incr fanout_buffers
    }
}
count_line fanout_buffers $fanout_buffers

# Each new cell then moves to the middle of every pin that it connects, new
# cells included, so that a chain between distant registers spreads along
# its way
foreach round [lrepeat 20 0] {
    foreach inst $added {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { lappend points [iterm_point $other] }
            }
        }
        set x [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
        set y [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
        $inst setLocation $x $y
    }
}

set margin [dbu 3.0]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    foreach cell $added {
        set other [$cell getBBox]
        if {[$box xMax] + $margin < [$other xMin] || [$box xMin] - $margin > [$other xMax]} continue
        if {[$box yMax] + $margin < [$other yMin] || [$box yMin] - $margin > [$other yMax]} continue
        odb::dbInst_destroy $inst
        incr removed
        break
    }
}
count_line fill_removed $removed

set routed_again [place_changes $before]
route_changes

# Slew on the routed change, as in the release's eco stage: its result is
# extracted, and each new net over the limit gets a buffer
save_stage eco1_round1
set ::env(FLOW_EXTRACT_STAGE) eco1_round1
exec openroad -exit -no_init -threads 1 flow/ctb/extract.tcl >@ stdout 2>@ stderr
read_extracted eco1_round1
global_route -start_incremental
set before [cell_states]
set ::slew_buffers 0
set slew_fixes [buffer_slew_violators]
count_line slew_buffers $slew_fixes
if {$slew_fixes} {
    incr routed_again [place_changes $before]
    route_changes
} else {
    global_route -end_incremental
}

# =============================================================================
# Fill, final database and parasitics
# =============================================================================
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/eco1_violations.rpt
connect_supplies
set_trunk_rules 1

set fill_added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] in $fill_cells} { incr fill_added }
}
count_line fill_added $fill_added
count_line nets_routed_again $routed_again
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set markers [regexp -all -line {^violation type} [exec cat $report_dir/eco_drc.rpt]]
}
count_line router_violations $markers
count_line antenna_violations [check_antennas -report_file $report_dir/eco1_antenna.rpt]

report_stage eco1
save_stage finish
write_def $build_dir/finish.def

# Parasitics, and the status read paths after the change
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
extract_corners $build_dir/finish
foreach corner [dict keys $spef_scale] {
    file copy -force $build_dir/finish_$corner.spef $handoff_dir/${design}_$corner.spef
}

foreach pass {1 2} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $build_dir/finish_$corner.spef
    }
    if {$pass == 1} { read_constraints }
}
report_checks -path_delay max -to $status_ends -group_path_count 3 -format full -digits 3 > $report_dir/eco1_after.timing.rpt
count_line status_read_slack_after_ns [format %.3f [get_property [lindex [find_timing_paths -to $status_ends -path_delay max] 0] slack]]
report_stage_timing eco1

# The new cells need no repair when their paths meet setup and hold and
# their pins keep the Liberty limits. Otherwise the stage stops, so that the
# change is mended in this script and not left to sign-off.
set touched_pins [get_pins -of_objects [get_cells {eco1_* eco_slew_*}]]
set misses {}
foreach path_delay {max min} {
    foreach end [find_timing_paths -through $touched_pins -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} { lappend misses "$path_delay [get_full_name [get_property $end endpoint]]" }
    }
}
foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend misses "$kind $pin" }
    }
}
count_line touched_path_misses [llength $misses]
if {[llength $misses]} { flow_error "the change's paths need repair: [join $misses {, }]" }
