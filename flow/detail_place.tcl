source flow/setup.tcl
load_stage global_place
set_dont_use $dont_use_cells

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 25

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/detail_place.odb
