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

# Global route takes the changed nets incrementally (the caller opened it with
# global_route -start_incremental before its edits). The detailed router then routes every signal
# net again along the guides. With only the changed nets and their neighbours' nets destroyed, it
# stopped on DRT-1231 at pins of unchanged flops, at a new pin in each of two attempts on run 11
# (about 25 minutes each): access points found anew next to old wires. From the guides alone it
# meets the same pins as the detailed route stage did. Returns the number of nets routed again.
proc ntm_reroute {block report_name} {
    global build_dir
    global_route -end_incremental
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    file mkdir $build_dir/reports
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
