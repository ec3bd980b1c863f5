source flow/setup.tcl
load_stage global_route

# DETAILED ROUTE
# Signals stay on M2 to M7 (set_routing_layers in the set-up), under the M8 and M9 power mesh. The
# seed and the thread count are fixed, so a run repeats exactly. The router stops after 30 of its
# iterations (64 by default), so that a run that converges slowly still ends with a routed database
# inside its time box; any markers left stand in the DRC report and in the sign-off's drc check.
file mkdir $build_dir/reports
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -or_seed 42 \
    -droute_end_iter 30 \
    -drc_report_iter_step 10 \
    -verbose 1

if {![design_is_routed]} {
    utl::error FLW 30 "the design has unrouted nets"
}
check_antennas -report_file $build_dir/reports/antennas.rpt

write_db $build_dir/detail_route.odb
