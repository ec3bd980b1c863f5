# ROUTING FOR THE TRIM STAGE
# As the ECO stage's (ntm_route_all in flow/eco_route.tcl, in a session of its own,
# flow/reroute.tcl), with the global route allowed to end with congestion: on the run of 22fdf6f
# the trim stage's 70 changed cells (16 scan-enable group buffers among them, in the merge queue)
# made its incremental global route stop on GRT-0116 with no overflow figure. Where the guides
# cross, the detailed router resolves it; a route that it cannot finish stops the stage (FLW 51),
# and sign-off's routing, DRC and LVS checks judge the result. The congestion report is written to
# reports/trim_congestion.rpt.
set ntm_route_allow_congestion(eco) 0
set ntm_route_allow_congestion(trim) 1
