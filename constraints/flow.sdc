set ::ntm_mode flow
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable stays free here, so that placement and repair see the shift paths as well as the
# functional ones. The signoff modes hold it (func.sdc, shift.sdc).
source [file join [file dirname [info script]] ports.sdc]
