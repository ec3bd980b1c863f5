source flow/setup.tcl
load_stage scan
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every port that switches gets a buffer of its own.
buffer_ports

# GLOBAL PLACEMENT
# A first pass without the pins places the cells, the pins then take their best places on their
# own edges, and the second pass places for routability. Timing-driven placement spent over
# 20 minutes in its first repair at 100,000 cells, so repair follows placement instead.
global_placement -skip_io -density $place_density
source flow/pins.tcl
place_interface_pins
global_placement -routability_driven -density $place_density

# TIES
# Tie cells are made one per load here, beside it, once the loads have places.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

check_constraints
write_db $build_dir/global_place.odb
