# REROUTE FOR THE TRIM STAGE
# As the ECO stage's reroute (ntm_reroute, flow/eco_route.tcl), with the incremental global route
# allowed to end with congestion: on the run of 22fdf6f the trim stage's 70 changed cells (16
# scan-enable group buffers among them, in the merge queue) made the incremental global route stop
# on GRT-0116 with no overflow figure. Where the guides cross, the detailed router resolves it; a
# route that it cannot finish stops the stage (FLW 51), and sign-off's routing, DRC and LVS checks
# judge the result. The congestion report is written to reports/trim_congestion.rpt.
proc ntm_trim_reroute {block} {
    global build_dir
    file mkdir $build_dir/reports
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/trim_congestion.rpt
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
        -output_drc $build_dir/reports/trim_route_drc.rpt \
        -or_seed 42 \
        -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 51 "the trim stage left unrouted nets"
    }
    check_antennas -report_file $build_dir/reports/trim_antennas.rpt
    return $destroyed
}
