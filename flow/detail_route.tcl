source flow/setup.tcl
load_stage global_route

# DETAILED ROUTE
# Signals stay on M2 to M7 (set_routing_layers in the set-up), under the M8 and M9 power mesh. The
# seed and the thread count are fixed, so a run repeats exactly. -droute_end_iter names the last of
# the router's iterations, counted from 0, so the router stops after two: at about
# 100,000 instances the first takes about 46 minutes at 14 threads and the second about an hour
# (run 6: 32,249 markers after the first, 3,416 after the second). The first full pass to a GDS and
# a sign-off run keeps the second iteration's routing, markers and all; they stand in the DRC report
# below and in the sign-off's routing, drc and lvs checks.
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
