source flow/setup.tcl
source flow/eco_names.tcl
# The trim stage's routed database for the swap stage, extracted as flow/eco_extract.tcl extracts the
# earlier stages' databases: in a session of its own, since extraction drops the router's patch
# wires from the database that it reads, with the platform's rules for both corners.
load_stage trim
set spef $build_dir/swap_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.partial
ntm_spef_bar_divider $spef.partial
file rename -force $spef.partial $spef
