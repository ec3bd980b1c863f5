source flow/setup.tcl
load_stage global_route

# DETAILED ROUTE
# Signals stay on M2 to M7 (set_routing_layers in the set-up), under the M8 and M9 power mesh. The
# seed and the thread count are fixed, so a run repeats exactly. The router stops after its first
# iteration (64 by default): at about 100,000 instances one iteration takes about an hour at 8
# threads and the second over an hour more, so the first full pass to a GDS and a sign-off run keeps
# the first iteration's routing, markers and all. The markers stand in the DRC report below and in
# the sign-off's routing, drc and lvs checks.
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -or_seed 42 \
    -droute_end_iter 1 \
    -verbose 1

if {![design_is_routed]} {
    utl::error FLW 30 "the design has unrouted nets"
}
# ANTENNAS
# The kit's technology and cell LEFs give no antenna ratios and no diode cell, so repair_antennas has
# nothing to act on and is not run; check_antennas runs and its report is kept.
check_antennas -report_file $build_dir/reports/antennas.rpt

write_db $build_dir/detail_route.odb
