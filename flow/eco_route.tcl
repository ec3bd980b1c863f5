# PLACEMENT AND ROUTING FOR THE ECO STAGES
# Shared by the ECO stage (flow/eco.tcl) and the trim stage (flow/trim.tcl).

# Every instance and its master, to find the cells that an edit changed.
proc ntm_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalizes the cells that the edits added, resized or moved (named in moved); every other placed
# cell is locked meanwhile. Returns the number of cells left in place.
proc ntm_legalize_changed {block masters_before moved} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
                && [$inst getPlacementStatus] eq "PLACED" && $name ni $moved} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}

# ROUTING SESSION (flow/reroute.tcl)
# The ECO and trim stages write their edited, legalized database, and a session of its own reads it
# and routes every signal net again: a full global route, then the detailed router from the guides
# alone. Routed in the editing session, after an incremental global route, the ECO stage's result
# did not repeat: two runs of the stage on one routed database, with the same edits, the same
# placement and the same connectivity at fourteen threads, left 33,902 of 105,128 nets with another
# wire, and the global route alone gave other guides to the 31 to 38 nets that the session had made
# (its scan-enable and pair_ready group nets), in the incremental and in a full global route alike.
# Read back from the database, a full global route gave the same guides in two sessions. With only
# the changed nets and their neighbours' nets destroyed, the router stopped on DRT-1231 at pins of
# unchanged flops, at a new pin in each of two attempts on run 11 (about 25 minutes each): access
# points found anew next to old wires. From the guides alone it meets the same pins as the detailed
# route stage did. The layer adjustments are the global route stage's (flow/global_route.tcl).
# allow_congestion lets the global route end with congestion, which the detailed router resolves
# (flow/trim_route.tcl). Returns the number of nets whose wire was destroyed.
proc ntm_route_all {block report_name allow_congestion} {
    global build_dir
    file mkdir $build_dir/reports
    set_global_routing_layer_adjustment M2 0.65
    set_global_routing_layer_adjustment M3 0.50
    set options [list -congestion_report_file $build_dir/reports/${report_name}_congestion.rpt]
    if {$allow_congestion} {
        lappend options -allow_congestion
    }
    global_route {*}$options
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    detailed_route \
        -output_drc $build_dir/reports/${report_name}_route_drc.rpt \
        -or_seed 42 \
        -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 51 "the $report_name stage left unrouted nets"
    }
    check_antennas -report_file $build_dir/reports/${report_name}_antennas.rpt
    return $destroyed
}
