# CLOCKS
if {$::ntm_mode eq "shift"} {
    set clk_period 10000.0
    set aclk_period 10000.0
} else {
    set clk_period 888.889
    set aclk_period 1777.778
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

# aclk is divided outside from the source of clk and reaches its pin 20 to 90 ps after clk, as the
# integration notes state. Both ends of that window are timed, so hold is repaired against both.
set_clock_latency -source -min 20 [get_clocks aclk]
set_clock_latency -source -max 90 [get_clocks aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
