set ::ntm_mode shift
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable is left free, so that its change between shift and capture is timed to the SE pins
# and clock-gate test enables within the tester's cycle, without an exception.

source [file join [file dirname [info script]] ports.sdc]
