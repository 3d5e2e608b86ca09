# =============================================================================
# route.tcl : ctb global route, antenna repair and detailed route
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl

read_kit
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Macro diodes
# =============================================================================
# check_antennas knows a macro only from its LEF, and the SRAMs' own wires
# take up to 41% of the ratio limit in the GDS. Each macro input and each
# gate that a macro drives gets a diode beside it, since any route can fault
# on such a net. A diode below an input pin lies just outside the halo.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc add_diode {net x y} {
    global diode_master diode_count
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master macro_diode_$diode_count]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    incr diode_count
}

foreach {role master pattern tier column} $macro_plan {
    set macro [find_macro $role]
    set box [$macro getBBox]
    set gap [dbu [expr {$macro_halo + 1.0}]]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                add_diode $net $x [expr {[$box yMin] - $gap - [$diode_master getHeight]}]
            } else {
                add_diode $net $x [expr {[$box yMax] + $gap}]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master} continue
                lassign [$inst getLocation] x y
                add_diode $net [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
            }
        }
    }
}
utl::info FLW 61 "$diode_count macro diodes added"

detailed_placement
check_placement -verbose -report_file_name $report_dir/route_violations.rpt
connect_supplies

# =============================================================================
# Global route
# =============================================================================
# Nets between clock buffers (trunks, branches and the upper levels of the
# local trees) stay on Metal5 and TopMetal1. Leaf nets route as signals.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal5-$max_routing_layer
set_wire_rc -clock -layer Metal5

# Metal2 is kept light, since crowding it slows the detailed router most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# The global router counts the trunk's wide tracks as overflow beside its
# buffers' pins and relaxes the rule one net per round of iterations, which
# ran for over 40 minutes on a trial database. The rule is taken off while
# the global router works (antenna repair too) and put back for the
# detailed router, which applies it.
find_trunk_rules

# Global route, trunk rule off
set_trunk_rules 0
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
file mkdir $report_dir
report_stage_timing route_global

# =============================================================================
# Antennas
# =============================================================================
set antenna_cell sg13g2_antennanp
repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
check_placement -verbose -report_file_name $report_dir/route_violations.rpt
connect_supplies

# =============================================================================
# Detailed route
# =============================================================================
set route_args [list -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
set_trunk_rules 1
detailed_route {*}$route_args

# Each round of antenna repair reroutes the changed nets from the router's
# first passes, so the rounds are few. On detailed routes the repair takes
# one iteration a round.
for {set round 0} {$round < 2 && [check_antennas -report_file $report_dir/route_antenna.rpt]} {incr round} {
    repair_antenna_round route $route_args
}

# =============================================================================
# Result
# =============================================================================
report_stage route
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set markers [regexp -all -line {^violation type} [exec cat $report_dir/route_drc.rpt]]
}
set file [open $report_dir/route.rpt a]
puts $file [format "%-24s %d" macro_diodes $diode_count]
puts $file [format "%-24s %d" router_violations $markers]
puts $file [format "%-24s %d" antenna_violations [check_antennas -report_file $report_dir/route_antenna.rpt]]
close $file
save_stage route
