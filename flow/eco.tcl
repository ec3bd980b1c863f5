source flow/setup.tcl
source flow/eco_names.tcl
source flow/eco_hold.tcl
source flow/eco_slew.tcl
source flow/eco_ready.tcl
source flow/eco_clock.tcl
source flow/eco_route.tcl
source flow/eco_trim.tcl
read_db $build_dir/detail_route.odb
set_parasitics
set_layers
set_padding
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/reports

# PARASITICS AND CONSTRAINTS
# Extracted from the routed database by flow/eco_extract.tcl, and read on plain names. The
# extraction is read before the constraints, so that the port budgets count from the register
# nearest the mean arrival on the extracted tree, as sign-off's do: read before it, they counted
# from a register 13 ps earlier at the slow corner on the run of d78a66d.
set renamed [ntm_plain_names $block]
utl::info FLW 59 "[llength $renamed] escaped names made plain for the session"
ntm_read_eco_spef $block $build_dir/eco_before.spef {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
    utl::info FLW 115 "port budgets count from $name"
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Every instance and its master before the edits, to find the cells that the edits changed.
set masters_before [ntm_masters $block]

# MACRO CLOCK BUFFERS
# The tree stage puts each macro clock pin's buffer at the pin, in the macro's halo beside its twin
# (read and write clock), for the north register files in the top row of the core. Sign-off's
# worst VDD drop in the release 1.0 run, 14.3 mV (2.04%), lay at those two buffers, 4.7 mV above
# the floor of the channel between the register-file columns. Each buffer moves into the channel in
# front of its pin, the second of a macro 2 um further out, and at least 4 um inside the core's top
# and bottom edges; the legalization below places it and the router joins it again.
set macro_buffer_offset 3.0
set macro_buffer_step 2.0
set macro_buffer_edge 4.0
set core_box [$block getCoreArea]
set dbu [$block getDefUnits]
set macro_buffer_index [dict create]
set moved_macro_buffers {}
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match macro_clock_buffer_* $inst]} continue
    set buffer [$block findInst $inst]
    set macro_pin ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} {
        utl::error FLW 76 "$inst drives no macro pin"
    }
    set macro [$macro_pin getInst]
    set pin_box [$macro_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set side [expr {$pin_x >= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set index [expr {[dict exists $macro_buffer_index [$macro getName]] ? [dict get $macro_buffer_index [$macro getName]] : 0}]
    dict set macro_buffer_index [$macro getName] [expr {$index + 1}]
    set edge_x [expr {$side > 0 ? [$macro_box xMax] : [$macro_box xMin]}]
    set x [expr {round($edge_x + $side * ($macro_buffer_offset + $index * $macro_buffer_step) * $dbu)}]
    set y [expr {max([$core_box yMin] + round($macro_buffer_edge * $dbu), \
        min([$core_box yMax] - round($macro_buffer_edge * $dbu), $pin_y))}]
    $buffer setLocation $x $y
    lappend moved_macro_buffers $inst
}
utl::info FLW 77 "[llength $moved_macro_buffers] macro clock buffers moved in front of their pins"

# REPAIR
# The repair times the nets that it makes or changes with wire-load models, that is with no wire,
# and the others on the extracted parasitics. So it sizes safely, but it cannot judge a buffer on a
# long net: in run 11's ECO a slew repair with a 20% margin put a buffer on the pair_ready fan-out
# that it timed at +3.7 ps and sign-off at -60.8 ps. A placement estimate for the changed nets,
# with the extraction read again over it for the rest, made the setup repair itself go from -26.2
# to -69.3 ps.
global_route -start_incremental

# SLOW CLOCK LEAVES
# Leaf buffers whose stage takes over 75 ps in the session and that clock a port register over
# 30 ps after the mean arrival take a larger buffer (flow/eco_clock.tcl), for the port registers
# that sign-off read late at SS and TT. The tree's nets are not edited before this step, so the
# session times them on the extraction.
set late_ports [dict create]
dict for {register corners} [ntm_port_offsets [ntm_port_registers]] {
    dict for {corner offset} $corners {
        if {$offset > 30.0} {
            dict set late_ports $register 1
        }
    }
}
utl::info FLW 97 "[dict size $late_ports] port registers over 30 ps after the mean arrival"
set sped_leaves [ntm_speed_slow_leaves 75 2 $late_ports]
utl::info FLW 96 "[llength $sped_leaves] slow clock leaves resized"

# PAIR_READY FAN-OUT
# Rebuilt with one depth for every select pin (flow/eco_ready.tcl): groups of at most 16
# neighbouring pins within 10 um, each behind a BUFx12f, and those buffers in regions of at most 6
# within 14 um behind a BUFx12f each. With the group buffers straight on the input buffer's net (22
# loads along some 50 um of the east edge), sign-off read 88 ps for the farthest group buffer's
# stage at SS on the run of d78a66d, most of it the wire's RC, and the pair output slices missed
# setup at SS by 39.2 ps. The session times the new nets without wire, so the result is read at
# sign-off.
set ready_moved [ntm_rebuild_ready_tree pair_ready 16 10 BUFx12f_ASAP7_75t_SL 6 14]

# SLEW
# A general slew repair is not run here. With a 20% margin, on nets whose driver kept 80 ps of setup
# slack, repair_design (5ca5aad) put 406 buffers on 291 nets; sign-off then read 224, 218 and 280
# slew pins at SS, TT and FF against 325, 162 and 279 before, its worst 413.1 ps at scan-enable pins
# that the new buffers drive, and setup at -64.1 ps, where a BUFx16f split the pair_ready fan-out
# (162 loads) that had more than 80 ps in the session. The session times the nets that it makes
# without wire, so that repair is judged blind. Two narrower edits follow (flow/eco_slew.tcl): weak
# drivers of data nets are resized, which keeps the net's extracted wire; the clock gates'
# scan-enable nets, constant in the func mode, are cut by place into small groups behind buffers of
# their own; and the loads of a net still over the bar whose driver stands over 25 um from them get
# a buffer at their centre. Both bars lie below the specification's 320 ps, since sign-off's extraction read up to
# 16 ps more than the session on the same nets.
set slew_over [ntm_nets_over $block 288]
utl::info FLW 84 "[llength $slew_over] signal nets over 288 ps in the session"
set weak_resized [ntm_resize_weak_drivers $slew_over 288 3]
utl::info FLW 85 "[llength $weak_resized] weak drivers resized"
set se_buffers [ntm_split_scan_enable_nets [ntm_nets_over $block 260] 260 12 15 BUFx4f_ASAP7_75t_R]
utl::info FLW 86 "$se_buffers scan-enable group buffers added"
set far_buffers [ntm_buffer_far_loads [ntm_nets_over $block 288] 288 25 BUFx12f_ASAP7_75t_R]
utl::info FLW 88 "$far_buffers buffers in front of far loads"
report_check_types -max_slew -max_capacitance -violators

# Setup by sizing and pin swaps only, then hold with delay cells. Setup keeps 5 ps for the change
# in parasitics from the new routing.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67*]
# The hold repair keeps 60 ps of setup slack: the session times the nets that the stage makes without
# wire, and on the run of 0ff5d13 a pair_ready group buffer's stage read 22.9 ps in the session
# and 75 ps at sign-off, where the repair's HB4 cells behind the select gates left setup at SS
# -56.4 ps.
repair_timing -hold -hold_margin 10 -setup_margin 60 -max_buffer_percent 5
report_worst_slack -min
# Fast-corner delays from the kit's RVT Liberty at 10 ps of input slew and a light load; each
# reserve is the cell's slow-corner delay and 45 ps for the wire that the session does not see.
ntm_hold_delay_cells {
    {HB1xp67_ASAP7_75t_R 15 75}
    {HB2xp67_ASAP7_75t_R 22 90}
    {HB3xp67_ASAP7_75t_R 29 105}
    {HB4xp67_ASAP7_75t_R 38 120}
} 10 2000
set_dont_use [get_lib_cells */HB*xp67*]
# As the repair saw it: the routed parasitics on untouched nets, its own estimates on the rest.
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# LEGALIZATION AND REROUTE
# Cells that the repair left alone are locked, so only new, resized and moved cells move; every
# signal net is then routed again along the guides (flow/eco_route.tcl).
set cell_count [llength [$block getInsts]]
set left [ntm_legalize_changed $block $masters_before [concat $moved_macro_buffers $ready_moved]]
set destroyed [ntm_reroute $block eco]
utl::info FLW 50 "[expr {$cell_count - [dict size $masters_before]}] cells added, $left left in place, $destroyed nets routed again"

# RESULT
# Timing after the ECO is read by sign-off on its own extraction.
utl::info FLW 60 "[ntm_escape_names $block $renamed] escaped names given back"
write_db $build_dir/eco.odb
