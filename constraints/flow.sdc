set ::ntm_mode flow
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable stays free here, so that placement and repair see the shift paths as well as the
# functional ones. The signoff modes hold it (func.sdc, shift.sdc).
source [file join [file dirname [info script]] ports.sdc]

# Scan enable changes only between shift and capture, within one 10 ns tester cycle, and is low in
# functional operation. Its paths therefore get eleven cycles for setup, with hold kept at the
# launch edge.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
