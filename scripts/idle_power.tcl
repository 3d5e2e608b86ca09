# =============================================================================
# idle_power.tcl : standard-cell power of one window at typical
# =============================================================================

source flow/ctb/setup.tcl

set typical_stdcell typ_1p20V_25C
set typical_sram    typ_1p20V_25C

# =============================================================================
# Kit and database
# =============================================================================
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$typical_stdcell.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$typical_sram.lib
}
read_db $::env(IDLE_POWER_ODB)

# The workload runs on this netlist, so that every instance in the activity
# file is found. Fill, decap and antenna cells carry no logic.
if {$::env(IDLE_POWER_STEP) eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(IDLE_POWER_NETLIST)
    exit
}

# =============================================================================
# Parasitics and constraints
# =============================================================================
read_spef $::env(IDLE_POWER_SPEF)

source scripts/parasitic_coverage.tcl
lassign [parasitic_coverage] loaded partial
puts "IDLE_POWER parasitics $loaded $partial"

set ::clock_tree_built 1
source constraints/ctb_func.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Activity
# =============================================================================
# One line per pin: port or pin, instance or port name, pin, transitions per
# ns and duty. Brackets in a flat instance name are part of the name.
set file [open $::env(IDLE_POWER_ACTIVITY)]
set missing 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] kind name pin density duty
    if {$kind eq "port"} {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} { incr missing; continue }
        if {[get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
        continue
    }
    set found [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
    if {[llength $found] != 1} { incr missing; continue }
    if {[get_property $found direction] eq "output"} {
        set_power_activity -pins $found -density $density -duty $duty
    }
}
close $file
puts "IDLE_POWER missing $missing"

# =============================================================================
# Power
# =============================================================================
tee -variable power {report_power -digits 6}

# Cell outputs with activity from the simulation, or from the clock on the
# ungated part of a tree
set outputs 0
set annotated 0
set others {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
    incr outputs
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user clock}} {
        incr annotated
    } else {
        dict incr others "[get_property [get_cells -of_objects $pin] ref_name] $origin"
    }
}
dict for {kind count} $others {
    puts "IDLE_POWER without activity $count $kind"
}
puts "IDLE_POWER annotated $annotated of $outputs"

# Groups as report_power gives them, in watts
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^${group}\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
        error "report_power has no $group line"
    }
    puts "IDLE_POWER group $group $total"
}

# =============================================================================
# Clock network by tree
# =============================================================================
# Clock buffers and gates summed by the region they clock, in watts. Trunk
# buffers and the pads ahead of a gate are kept apart from the region's tree.
source flow/lib/stage.tcl
source flow/lib/clock_tree.tcl

array set no_keys {}
set scene [sta::parse_scene no_keys]
set trees {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_buffer $inst] && ![is_clock_gate $inst]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue

    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    set region [expr {$input eq "" ? {} : [clock_region $input]}]
    if {![llength $region]} {
        set tree unknown
    } elseif {[lindex $region 0] eq [lindex $region 1]} {
        set tree "[lindex $region 0] always-on"
    } else {
        set tree [lindex $region 1]
    }
    set name [plain_name $inst]
    if {[string match clock_trunk* $name]} {
        set kind trunk
    } elseif {[string match clock_pad* $name]} {
        set kind pad
    } elseif {[is_clock_gate $inst]} {
        set kind gate
    } else {
        set kind buffer
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} { error "clock cell $name not found by the timer" }
    set power [lindex [sta::instance_power $cell $scene] 3]
    dict update trees [list $tree $kind] entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
        set entry [list [incr count] [expr {$sum + $power}]]
    }
}
dict for {key entry} $trees {
    puts "IDLE_POWER tree [join $key \t]\t[join $entry \t]"
}
