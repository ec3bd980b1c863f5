set ::ntm_mode func
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable is the test enable of every clock gate and scan flop, and is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
