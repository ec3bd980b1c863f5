# HOLD BY DELAY CELLS ON THE SHORT BRANCH
# repair_timing -hold buffers the net that drives the endpoint, so every path into that endpoint
# gets the delay. Where a slow path shares the endpoint, it stops short (RSZ-0064; run 11's ECO
# stage left -18.2 ps at the lane banks' paths into the formatter's row records). This step puts a
# delay cell in front of one input pin on the failing path: the pin whose setup slack, worst over
# the loaded corners, leaves the most room. Only the paths through that pin get slower.
# The cell is the smallest of the list whose delay at the fast corner covers the endpoint's hold
# shortfall and whose setup reserve the pin has; failing that, the largest whose reserve it has.
# With the largest cell alone, the release 1.0 run's force-return inputs were left either 19 ps
# short of hold at FF with one cell or 9 ps short of setup at SS with two.
#
# cells:         {cell fast_delay setup_reserve} from the smallest to the largest: the cell's delay
#                at the fast corner (ps), and the setup slack that a pin must have to take it, the
#                cell's own delay at the slow corner included (ps)
# hold_margin:   hold slack sought at each endpoint (ps)
# max_cells:     at most this many cells in all
proc ntm_hold_delay_cells {cells hold_margin max_cells} {
    set masters [dict create]
    set reserves [dict create]
    foreach entry $cells {
        lassign $entry name fast_delay reserve
        dict set masters $name [lindex [get_lib_cells */$name] 0]
        dict set reserves $name $reserve
    }
    set least_reserve [tcl::mathfunc::min {*}[lmap entry $cells {lindex $entry 2}]]
    set added 0
    set unmended {}
    for {set round 1} {$round <= 6 && $added < $max_cells} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $ends] == 0} break
        # Every path is read before any slack is asked for, and every choice is made before the
        # first cell goes in: a later query or edit leaves the paths found stale.
        set paths {}
        foreach end $ends {
            set pins {}
            # The first point is the launching register's clock pin or an input port.
            foreach point [lrange [get_property $end points] 1 end] {
                lappend pins [get_property $point pin]
            }
            lappend paths [list [get_full_name [get_property $end endpoint]] $pins [get_property $end slack]]
        }
        set used [dict create]
        set chosen {}
        set unmended {}
        foreach path $paths {
            lassign $path endpoint pins hold_slack
            set best ""
            set best_slack ""
            set busy 0
            # Only input pins on the data path can take a cell of their own.
            foreach pin $pins {
                if {[get_property $pin direction] ne "input"} continue
                if {[get_property $pin is_clock]} continue
                if {[dict exists $used [get_full_name $pin]]} {
                    set busy 1
                    break
                }
                set slack [get_property $pin slack_max]
                if {$slack eq "" || $slack eq "INF" || $slack < $least_reserve} continue
                if {$best eq "" || $slack > $best_slack} {
                    set best $pin
                    set best_slack $slack
                }
            }
            # A path through a pin that takes a cell in this round waits for the next.
            if {$busy} continue
            if {$best eq ""} {
                lappend unmended $endpoint
                continue
            }
            dict set used [get_full_name $best] 1
            set need [expr {$hold_margin - $hold_slack}]
            set cell ""
            foreach entry $cells {
                lassign $entry name fast_delay reserve
                if {$reserve > $best_slack} continue
                set cell $name
                if {$fast_delay >= $need} break
            }
            lappend chosen [list $best $cell]
        }
        set round_added 0
        set deferred 0
        foreach choice $chosen {
            lassign $choice pin cell
            set master [dict get $masters $cell]
            if {$added >= $max_cells} break
            # Two endpoints may choose different pins on one path, such as a select inverter's
            # input shared by 14 endpoints and one of their own gates (the first run of 2f4e00b:
            # an HB3 and an HB4 on one path, setup -80.5 ps in the session). The pin's setup slack
            # is read again before each cell, after the cells already placed in this round.
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack < [dict get $reserves $cell]} {
                incr deferred
                continue
            }
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            if {$iterm eq "NULL" || $iterm eq ""} {
                utl::error FLW 70 "no pin [get_full_name $pin] in the database"
            }
            set box [[$iterm getInst] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            incr added
            insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list $x $y] \
                -buffer_name eco_hold_$added -net_name eco_hold_net_$added
            incr round_added
        }
        utl::info FLW 71 "hold round $round: [llength $ends] endpoints under $hold_margin ps, $round_added delay cells, $deferred choices dropped for the setup slack that earlier cells took"
        if {$round_added == 0} break
    }
    utl::info FLW 72 "$added delay cells on short branches; [llength $unmended] endpoints without a pin that has the setup slack"
    foreach name [lrange $unmended 0 19] {
        utl::info FLW 73 "no pin with $least_reserve ps of setup slack on the path into $name"
    }
    return $added
}
