source flow/setup.tcl
source flow/eco_names.tcl
source flow/eco_hold.tcl
source flow/eco_slew.tcl
source flow/eco_route.tcl
source flow/eco_trim.tcl
source flow/trim_skew.tcl
source flow/trim_route.tcl

# TRIM STAGE
# The ECO stage times the nets that it makes without wire, and sign-off then read what its session
# could not see: on the run of d78a66d, setup at SS -58.0 ps on lane 1's paths through four HB4
# delay cells, hold at FF -3.0 ps, 5 slew pins at FF and an early port register. This stage reads
# the ECO stage's routed database on that database's own extraction (flow/eco_extract.tcl), where
# the session's figures are sign-off's, and makes the edits that keep every net: resizing clock
# buffers for port skew, smaller delay cells where hold allows, sizing for setup, larger delay cells
# where setup allows, and larger drivers for slew. Only a hold miss that no resizing mends takes a
# new delay cell. The changed cells are legalized and every net routed again along the guides.
read_db $build_dir/eco.odb
set_parasitics
set_layers
set_padding
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The extraction is read before the constraints, so that the port budgets count from the register
# nearest the mean arrival on the extracted tree, as sign-off's do.
set renamed [ntm_plain_names $block]
utl::info FLW 59 "[llength $renamed] escaped names made plain for the session"
ntm_read_eco_spef $block $build_dir/trim_before.spef {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
    utl::info FLW 115 "port budgets count from $name"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set masters_before [ntm_masters $block]
global_route -start_incremental

# PORT SKEW
# Sign-off's bar is 5% of the period (44.4 ps) from the mean arrival of the clock's registers, at
# each corner; this step works to 42 ps at the loaded corners, on the registers that a timing path
# joins to a port (flow/eco_trim.tcl), through the register's three nearest clock buffers, each
# over up to six drives (flow/trim_skew.tcl).
set port_changes [ntm_balance_port_skew 42.0 3 6 12]
utl::info FLW 116 "[llength $port_changes] clock buffers resized for port skew"

# DELAY CELLS ON SETUP PATHS
# Delay cells on paths under 10 ps of setup slack; each keeps 4 ps of hold slack. The margins are
# for the change in wire that the new routing brings: the stage's first run (run 15a),
# on the ECO database of d78a66d, read setup +3.0 ps after sizing in its session and -2.4 ps at
# sign-off, and hold +4.9 and +4.7 ps.
set trimmed [ntm_trim_delay_cells 10 4 4]
utl::info FLW 117 "$trimmed delay cell steps down"
report_worst_slack -max
report_worst_slack -min

# SETUP BY SIZING
# Sizing and pin swaps only, timed on the extraction. The cells on nets whose pins span over 100 um
# keep their size and pins, since a changed pin sends its nets through the incremental global route
# again, which does not keep a long net's layers. On run 19 the repair resized one load of
# u_export/net4703, which runs 190 um from the export stage's taken buffer, and the net's guides
# went from M6 to M2 to M5, its wire delay from 78 to 130 ps at the slow corner.
set long_net_cells {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= 100} continue
    foreach iterm $iterms {
        set inst [sta::find_instance [[$iterm getInst] getName]]
        if {$inst ne "NULL" && $inst ne ""} {
            dict set long_net_cells [get_full_name $inst] $inst
        }
    }
}
utl::info FLW 141 "[dict size $long_net_cells] cells on nets over 100 um keep their size"
set_dont_touch [dict values $long_net_cells]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_touch [dict values $long_net_cells]
report_worst_slack -max
report_worst_slack -min

# HOLD
# Larger delay cells where the setup slack allows, then, for what is left, a delay cell in front of
# one pin of the path (flow/eco_hold.tcl), whose setup reserve counts the cell's slow-corner delay
# and 45 ps for its new wire.
set grown [ntm_grow_delay_cells 12 4 4]
utl::info FLW 118 "$grown delay cell steps up"
unset_dont_use [get_lib_cells */HB*xp67*]
ntm_hold_delay_cells {
    {HB1xp67_ASAP7_75t_R 15 75}
    {HB2xp67_ASAP7_75t_R 22 90}
    {HB3xp67_ASAP7_75t_R 29 105}
    {HB4xp67_ASAP7_75t_R 38 120}
} 4 200
set_dont_use [get_lib_cells */HB*xp67*]

# SLEW
# Drivers of nets over 312 ps take the next larger cell of their function, scan-enable nets
# included; the bar lies below the specification's 320 ps for the new routing.
set slew_over [ntm_nets_over $block 312]
utl::info FLW 84 "[llength $slew_over] signal nets over 312 ps"
set slew_resized [ntm_resize_weak_drivers $slew_over 312 3 1]
utl::info FLW 85 "[llength $slew_resized] drivers resized"
# A scan-enable net still over the bar is cut into groups behind buffers of their own, as in the ECO
# stage (on the run of d78a66d, scan_en_u_merge: a BUFx24 at 321.0 ps at FF after the ECO stage's
# group buffers joined it). The nets are constant in the functional mode.
set se_buffers [ntm_split_scan_enable_nets [ntm_nets_over $block 312] 312 12 15 BUFx4f_ASAP7_75t_R]
utl::info FLW 86 "$se_buffers scan-enable group buffers added"

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# LEGALIZATION AND REROUTE (flow/eco_route.tcl, flow/trim_route.tcl)
set cell_count [llength [$block getInsts]]
set left [ntm_legalize_changed $block $masters_before {}]
set destroyed [ntm_trim_reroute $block]
utl::info FLW 50 "[expr {$cell_count - [dict size $masters_before]}] cells added, $left left in place, $destroyed nets routed again"

utl::info FLW 60 "[ntm_escape_names $block $renamed] escaped names given back"
write_db $build_dir/trim.odb
