source flow/setup.tcl
source flow/eco_names.tcl
# The routed database of detail route for the ECO stage, or the ECO stage's for the trim stage.
set stage [expr {[info exists ::env(NTM_EXTRACT_STAGE)] ? $::env(NTM_EXTRACT_STAGE) : "detail_route"}]
set spef $build_dir/[dict get {detail_route eco_before.spef eco trim_before.spef} $stage]
load_stage $stage

# EXTRACTION
# In a session of its own, since extraction drops the router's patch wires from the database that
# it reads. The platform's rules serve both corners; the corners differ in their cells only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.partial
ntm_spef_bar_divider $spef.partial
file rename -force $spef.partial $spef
