# REROUTE FOR THE TRIM STAGE
# The trim stage keeps the wire of every net that its edits did not touch, so that sign-off reads
# those nets as the stage's session read them. With every wire destroyed and routed again along the
# guides (run 15d, 047fb51), the session's setup of +8.6 ps read -6.0 ps at sign-off on
# u_export/taken to exp_data[24], a path of long wires whose routes changed. Only the nets of the
# cells that the stage added or resized lose their wire. Should the detailed router stop on a pin
# without an access point (DRT-1231, met by the ECO stage on run 11 with only the changed nets
# destroyed), every wire is destroyed and the router runs again along the guides.
#
# The incremental global route may end with congestion: on the run of 22fdf6f the stage's 70 changed
# cells, 16 of them scan-enable group buffers in the merge queue, stopped it on GRT-0116 with no
# overflow figure. Where the guides cross, the detailed router resolves it; a route that it cannot
# finish stops the stage (FLW 51), and sign-off's routing, DRC and LVS checks judge the result.

proc ntm_destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

proc ntm_trim_route_once {} {
    global build_dir
    detailed_route \
        -output_drc $build_dir/reports/trim_route_drc.rpt \
        -or_seed 42 \
        -verbose 1
}

# changed: the names of the instances that the stage added or resized. Returns the number of nets
# whose wire was destroyed.
proc ntm_trim_reroute {block changed} {
    global build_dir
    file mkdir $build_dir/reports
    global_route -end_incremental -allow_congestion
    set touched [dict create]
    foreach name $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set destroyed [ntm_destroy_wires [dict values $touched]]
    utl::info FLW 120 "[llength $changed] changed cells: $destroyed of their [dict size $touched] nets to route again"
    if {[catch {ntm_trim_route_once} message]} {
        utl::warn FLW 121 "the router stopped on the touched nets ($message); every net is routed again"
        set destroyed [expr {$destroyed + [ntm_destroy_wires [$block getNets]]}]
        ntm_trim_route_once
    }
    if {![design_is_routed]} {
        utl::error FLW 51 "the trim stage left unrouted nets"
    }
    check_antennas -report_file $build_dir/reports/trim_antennas.rpt
    return $destroyed
}
