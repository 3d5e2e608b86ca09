# =============================================================================
# parasitic_coverage.tcl : loaded drivers that the SPEF leaves out
# =============================================================================

# Unused macro outputs, open input ports and loose tie cells have no
# parasitics. A driver with loads and none means the SPEF belongs to
# another database. Returns the count of such drivers and of drivers with
# part of their parasitics.
proc parasitic_coverage {} {
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set listed 0
    set loaded 0
    set partial ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set listed 1
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set listed 0
        } elseif {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
            set port [[ord::get_db_block] findBTerm $name]
            if {$port ne "NULL"} {
                set net [$port getNet]
                if {$net ne "NULL" && [llength [$net getITerms]]} { incr loaded }
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
                incr loaded
            }
        }
    }
    if {$partial eq ""} {
        error "report_parasitic_annotation gave no count of partly annotated drivers"
    }
    return [list $loaded $partial]
}
