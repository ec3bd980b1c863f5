# Tree probe: global route alone on a tree-stage database, with no repair, then the clock tree
# report on global-route parasitics (reports/clock_tree_probe.txt). The tree stage's own report
# rests on placement estimates, which in the release 1.0 run put the force-return input registers
# 27 ps after the mean at FF where sign-off read 45; on global-route parasitics they read 48. A
# change to the tree is judged here first. The database is not written.
source flow/setup.tcl
read_layout_views
read_db $::env(NTM_PROBE_DB)
read_constraints
set_parasitics
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
global_route
estimate_parasitics -global_routing
source flow/clock_report.tcl
clock_tree_report probe
report_worst_slack -max
report_worst_slack -min
