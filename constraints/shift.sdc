set ::ntm_mode shift
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable is high while the chains shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
