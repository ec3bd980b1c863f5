set ::ntm_mode flow
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable stays free here, so that placement and repair see the shift paths as well as the
# functional ones. The functional sign-off mode holds it low (func.sdc).
source [file join [file dirname [info script]] ports.sdc]

# Scan enable changes only between shift and capture, within one 10 ns tester cycle, and is low in
# functional operation. Its paths therefore get that cycle for setup (11 clk or 5 aclk cycles),
# with hold kept at the launch edge.
set_multicycle_path -setup -end 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks aclk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks aclk]
