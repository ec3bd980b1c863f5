proc place_interface_pins {args} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]

    # INTERFACES BY EDGE
    set west {}
    set east {}
    set north {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob -- $name {
            twr_* - plt_* - exp_* { lappend west $name }
            pair_* - frc_* { lappend east $name }
            s_axi_* - scan_* - clk - aclk - rst_n - aresetn { lappend north $name }
            default { utl::error FLW 2 "port $name belongs to no interface edge" }
        }
    }
    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $east -region right:*
    set_io_pin_constraint -pin_names $north -region top:*

    # No pins in front of a macro that abuts the core edge, since the macro blocks M1 to M4 behind them.
    set exclusions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x_low [ord::dbu_to_microns [$box xMin]]
        set x_high [ord::dbu_to_microns [$box xMax]]
        set y_low [ord::dbu_to_microns [$box yMin]]
        set y_high [ord::dbu_to_microns [$box yMax]]
        if {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 0.3]} {
            lappend exclusions -exclude top:[expr {$x_low - 2}]-[expr {$x_high + 2}]
        }
        if {[$box xMin] - [$core xMin] < [ord::microns_to_dbu 0.3]} {
            lappend exclusions -exclude left:[expr {$y_low - 2}]-[expr {$y_high + 2}]
        }
        if {[$core xMax] - [$box xMax] < [ord::microns_to_dbu 0.3]} {
            lappend exclusions -exclude right:[expr {$y_low - 2}]-[expr {$y_high + 2}]
        }
    }

    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical {*}$exclusions {*}$args
}
