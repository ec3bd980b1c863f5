source flow/setup.tcl
load_stage cts
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# A run that overflows stops here, since detailed routing would not converge on it.
# Most of the detailed router's markers in run 4 lay on M2 and M3, under the dense cell pins, while
# the global route used 23% of the tracks. Less of M2 and M3 is offered here, so that long
# connections climb to M4 and above and the lower layers keep room for pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
file mkdir $build_dir/reports
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Setup repair sized delay cells of hold repair into fast buffers: after the run 5 experiment, the
# worst hold path at FF (-59.7 ps) ran through hold7539, placed as HB4xp67 and left as a BUFx4 of
# SLVT. The delay cells are therefore held against setup repair, and freed again after it.
proc hold_delay_cells {hold} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}
repair_design
hold_delay_cells 1
repair_timing -setup -repair_tns 100
hold_delay_cells 0
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*xp67*]

# Delay cells sit beside their drivers, and in run 5 two of them drove 40 um wires at over 400 ps of
# slew on the worst setup path. Slews are repaired again after the hold repair, then setup, with the
# delay cells held and no buffer removed.
repair_design
hold_delay_cells 1
repair_timing -setup -repair_tns 100 -skip_buffer_removal
hold_delay_cells 0

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $build_dir/global_route.odb
