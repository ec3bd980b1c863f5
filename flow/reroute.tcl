source flow/setup.tcl
source flow/eco_route.tcl
source flow/trim_route.tcl

# ROUTING SESSION OF THE ECO AND TRIM STAGES
# Reads the stage's edited and legalized database (STAGE_placed.odb, written by flow/eco.tcl or
# flow/trim.tcl), routes every signal net again (ntm_route_all, flow/eco_route.tcl) and writes the
# stage's database. The stage is named by NTM_ROUTE_STAGE.
set stage $::env(NTM_ROUTE_STAGE)
if {$stage ni {eco trim}} {
    utl::error FLW 139 "NTM_ROUTE_STAGE is $stage, not eco or trim"
}
read_db $build_dir/${stage}_placed.odb
set_layers
set block [ord::get_db_block]
set destroyed [ntm_route_all $block $stage $ntm_route_allow_congestion($stage)]
utl::info FLW 50 "[llength [$block getInsts]] instances, $destroyed nets routed again"
write_db $build_dir/$stage.odb
