# =============================================================================
# liberty_readback.tcl : port figures of the hand-off Liberty, timed in sta
# =============================================================================

set early    $::env(VIEW_EARLY)
set late     $::env(VIEW_LATE)
set netlist  $::env(VIEW_NETLIST)
set wrapper  $::env(VIEW_WRAPPER)
set report   $::env(VIEW_REPORT)
set ::env(SIGNOFF_ROLE) $::env(VIEW_CORNER)

# =============================================================================
# Wrapper
# =============================================================================
# One instance of the model with every port brought out under its own name,
# read from the port declarations of the hand-off netlist
set file [open $netlist]
set text [read $file]
close $file

set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text]
if {![llength $declarations]} {
    error "no port declarations in $netlist"
}
set lines {}
set names {}
foreach {line direction range name} $declarations {
    lappend lines "  $direction $range$name;"
    lappend names $name
}
set connections [lmap name $names { format ".%s(%s)" $name $name }]

set file [open $wrapper w]
puts $file "module ctb_readback ([join $names {, }]);"
puts $file [join $lines \n]
puts $file "  ctb u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# The late view times setup and the latest clock-to-output, the early view
# hold and the earliest, as the chip reads them
if {$early eq $late} {
    read_liberty $late
} else {
    read_liberty -max $late
    read_liberty -min $early
}
read_verilog $wrapper
link_design ctb_readback

# =============================================================================
# Constraints
# =============================================================================
# The same SDC as the model's session, without port drivers. Clocks are
# propagated as in the chip, because with an ideal clock the timer takes the
# model's clock tree path out of its clock-to-output arcs.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source constraints/ctb_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source scripts/views/port_timing.tcl
write_port_timing $report
