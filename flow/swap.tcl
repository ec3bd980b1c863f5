source flow/setup.tcl
source flow/eco_names.tcl
source flow/eco_slew.tcl
source flow/eco_trim.tcl
source flow/trim_skew.tcl
source flow/vt_swap.tcl

# SWAP STAGE
# The trim stage routes every net again after its edits, and the new routes move the slack of long
# wires: on the run of 047fb51 its session read setup +8.6 ps at the slow corner before routing,
# and sign-off -6.0 ps after, on u_export/taken into exp_data[24] through two long-wire buffers.
# This stage reads the trim stage's routed database on that database's own extraction
# (flow/eco_extract.tcl), where the session's figures are sign-off's, and changes only threshold
# flavours (flow/vt_swap.tcl), which keep every cell's place and every wire. So what the session
# reads at the end is what sign-off reads, and no routing follows.
read_db $build_dir/trim.odb
set_parasitics
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set renamed [ntm_plain_names $block]
utl::info FLW 59 "[llength $renamed] escaped names made plain for the session"
ntm_read_eco_spef $block $build_dir/swap_before.spef {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set snapshot [ntm_layout_snapshot $block]

# PORT SKEW
# Sign-off holds every port register within 44.4 ps of the mean clock arrival at each corner. The
# trim stage works to 42 ps by clock-buffer drives, and where no drive serves it leaves the register
# over: on release run 20 it left u_plate_acc/gen_directory[44].epoch_bit at -46.3 ps at the slow
# corner, and sign-off read 46.9 ps at SS. Here the register's three nearest clock buffers may take a
# slower flavour (an early register) or a faster one (a late register), each kept only if the
# register comes nearer the mean, no other port register goes over 42 ps, and the worst setup and
# hold slack keep 4 ps or what they had.
set port_swaps [ntm_swap_for_port_skew 42.0 3 4 4]
utl::info FLW 146 "[llength $port_swaps] clock buffers given another flavour for port skew"
report_worst_slack -max
report_worst_slack -min

# SETUP
# Cells on the paths under 10 ps of setup slack take a faster flavour, where every path through the
# cell keeps 4 ps of hold slack (or more than before) and its nets stay under 312 ps of slew, the
# trim stage's bar.
set setup_swaps [ntm_swap_for_setup 10 4 312 4]
utl::info FLW 132 "[llength $setup_swaps] cells made faster for setup"
report_worst_slack -max
report_worst_slack -min

# HOLD
# Cells on the paths under 5 ps of hold slack take a slower flavour, where every path through the
# cell keeps 10 ps of setup slack.
set hold_swaps [ntm_swap_for_hold 5 10 312 4]
utl::info FLW 133 "[llength $hold_swaps] cells made slower for hold"

# SLEW
# The trim stage's reroute moves the slew of long nets past its 312 ps bar: on release run 17 the
# scan-enable pins of u_csr/cfg_chunk_sequence read 320.9 ps at the fast corner against the
# specification's 320. Here the session's figures are sign-off's, so the bar keeps only 4 ps.
set slew_swaps [ntm_swap_for_slew $block 316 4 4]
utl::info FLW 140 "[llength $slew_swaps] drivers made faster for slew"

foreach change $port_swaps {
    lassign $change register name from to
    utl::info FLW 134 "$name: $from to $to (port register $register)"
}
foreach swap [concat $setup_swaps $hold_swaps $slew_swaps] {
    lassign $swap name from to
    utl::info FLW 134 "$name: $from to $to"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Every instance keeps its place and every net its wire; only masters change, each to another
# flavour of the same cell (flow/vt_swap.tcl).
ntm_check_flavour_swaps $block $snapshot

utl::info FLW 60 "[ntm_escape_names $block $renamed] escaped names given back"
write_db $build_dir/swap.odb
