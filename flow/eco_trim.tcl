# EDITS FOR THE TRIM STAGE
# The trim stage (flow/trim.tcl) reads the ECO stage's routed database with that database's own
# extraction, on which the session's timing is sign-off's: on the run of d78a66d it read setup
# -57.99 ps at the slow corner and hold -3.00 ps at the fast one, as sign-off did at SS and FF.
# Every edit here keeps the nets as they are, resizing a cell in place, so the session times the
# result on the same wire; only the last hold step adds cells.

# A delay cell's next smaller or larger one (HB1 to HB4 in the same threshold flavour); "" at the
# end of the ladder.
proc ntm_delay_cell_step {master step} {
    if {![regexp {^HB([1-4])xp67_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
        return ""
    }
    set size [expr {$size + $step}]
    if {$size < 1 || $size > 4} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */HB${size}xp67_ASAP7_75t_$flavour] 0]
}

# The next smaller drive of a cell's function in its own threshold flavour, with the same pins and
# not on the don't-use list; "" if none. (ntm_next_drive gives the next larger.)
proc ntm_previous_drive {master} {
    if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> function flavour]} {
        return ""
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set previous ""
    set previous_area 0
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name] || [ntm_is_dont_use $name]} continue
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate eq "NULL" || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
        set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
        if {$candidate_area < $area && ($previous eq "" || $candidate_area > $previous_area)} {
            set previous $cell
            set previous_area $candidate_area
        }
    }
    return $previous
}

# Resizes an instance by its exact name, as the database or the timer gives it (the timer's has no
# escapes); a cell whose pins do not match stops the stage.
proc ntm_replace {name lib_cell} {
    set name [string map {\\ {}} $name]
    if {![replace_cell $name $lib_cell]} {
        utl::error FLW 114 "$name cannot take [get_name $lib_cell]"
    }
}

proc ntm_pin_slack {inst pin side} {
    set slack [get_property [sta::find_pin $inst/$pin] slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

# Delay cells on the paths that miss setup by less than setup_margin (ps) take the next smaller
# delay cell wherever every path through the cell keeps hold_margin (ps) of hold slack, or more
# than before. Global route's and the ECO stage's hold repair judged these cells on estimates; on
# the run of d78a66d four HB4 cells (about 450 ps at SS) stood on lane 1's worst path. Rounds go on
# while a cell changes. Returns the number of steps taken.
proc ntm_trim_delay_cells {setup_margin hold_margin max_rounds} {
    set steps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        set cells [dict create]
        foreach end $ends {
            set slack [get_property $end slack]
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [$pin instance]
                if {[$cell liberty_cell] eq "NULL" || ![string match HB* [[$cell liberty_cell] name]]} continue
                set name [get_full_name $cell]
                if {![dict exists $cells $name] || [dict get $cells $name] > $slack} {
                    dict set cells $name $slack
                }
            }
        }
        set round_steps 0
        set kept 0
        foreach entry [lsort -real -index 1 [lmap {name slack} $cells {list $name $slack}]] {
            set name [lindex $entry 0]
            set master [[[sta::find_instance $name] liberty_cell] name]
            set smaller [ntm_delay_cell_step $master -1]
            if {$smaller eq ""} continue
            set hold_before [ntm_pin_slack $name Y min]
            set setup_before [ntm_pin_slack $name Y max]
            ntm_replace $name $smaller
            set hold_after [ntm_pin_slack $name Y min]
            set setup_after [ntm_pin_slack $name Y max]
            if {($hold_after < $hold_margin && $hold_after < $hold_before) || $setup_after <= $setup_before} {
                ntm_replace $name [lindex [get_lib_cells */$master] 0]
                incr kept
                continue
            }
            incr round_steps
        }
        incr steps $round_steps
        utl::info FLW 110 "trim round $round: [llength $ends] endpoints under $setup_margin ps, [dict size $cells] delay cells on them, $round_steps made smaller, $kept kept for hold"
        if {$round_steps == 0} break
    }
    return $steps
}

# Delay cells on the paths that miss hold by less than hold_margin (ps) take the next larger delay
# cell wherever every path through the cell keeps setup_margin (ps) of setup slack. Returns the
# number of steps taken.
proc ntm_grow_delay_cells {setup_margin hold_margin max_rounds} {
    set steps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        set round_steps 0
        set done [dict create]
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [$pin instance]
                if {[$cell liberty_cell] eq "NULL"} continue
                set name [get_full_name $cell]
                set master [[$cell liberty_cell] name]
                if {![string match HB* $master] || [dict exists $done $name]} continue
                set larger [ntm_delay_cell_step $master 1]
                if {$larger eq ""} continue
                dict set done $name 1
                set hold_before [ntm_pin_slack $name Y min]
                ntm_replace $name $larger
                if {[ntm_pin_slack $name Y max] < $setup_margin || [ntm_pin_slack $name Y min] <= $hold_before} {
                    ntm_replace $name [lindex [get_lib_cells */$master] 0]
                    continue
                }
                incr round_steps
                break
            }
        }
        incr steps $round_steps
        utl::info FLW 111 "grow round $round: [llength $ends] endpoints under $hold_margin ps of hold, $round_steps delay cells made larger"
        if {$round_steps == 0} break
    }
    return $steps
}

# Registers on port paths, as sign-off's port-skew check takes them: those that a timing path joins
# to a port, at any depth. flow/clock_report.tcl's list follows at most 12 nets, and did not hold
# the export FIFO's slot 7 record registers, which sign-off read 55.6 ps late on run 14a. The clock
# ports and scan_en, which the functional mode holds, are left out. Returns a dict of database
# instance names.
proc ntm_port_registers {} {
    set found [dict create]
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set cells {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name eq "scan_en"} continue
        lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
    }
    foreach port [all_outputs] {
        lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
        # A port among the ends comes back as the top instance, which has no database instance.
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$inst isBlock]} {
            dict set found [$inst getName] 1
        }
    }
    return $found
}

# Port registers on clk against the mean arrival of all its registers, as sign-off measures port
# skew: {register {corner offset_ps}}.
proc ntm_port_offsets {port_names} {
    set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set totals [dict create]
    set counts [dict create]
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0.0) + $time}]
            dict incr counts $corner
        }
    }
    set offsets [dict create]
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $port_names [$inst getName]]} continue
        dict for {corner time} $corners {
            set mean [expr {[dict get $totals $corner] / [dict get $counts $corner]}]
            dict set offsets [$inst getName] $corner [expr {($time - $mean) * 1e12}]
        }
    }
    return $offsets
}
