source flow/setup.tcl
load_stage floorplan

# TAPS AND HALOS
# Rows near a macro are cut away. That keeps a halo round every macro, which leaves the first
# micrometres in front of each pin edge to the pin escapes.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $build_dir/tapcell.odb
