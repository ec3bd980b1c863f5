# THRESHOLD SWAPS FOR THE SWAP STAGE
# The kit's three threshold flavours of a cell (R, L and SL, slowest to fastest) have the same
# abstract: the same size, pins and blockages, and differ only in their implant layers. A cell that
# takes another flavour of its own function and drive therefore keeps its place and every wire, so
# the session keeps timing on the routed database's own extraction, which is sign-off's, and the
# stage needs no legalization and no routing.

set ntm_flavour_ladder {R L SL}

# The same cell one step faster (step 1) or slower (step -1) on the ladder, or "" at its end, for a
# cell of the kit's three flavours that is not on the don't-use list. Delay cells (HB*) are left in
# the flavour that hold repair gave them.
proc ntm_flavour_step {lib_cell_name step} {
    global ntm_flavour_ladder
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $lib_cell_name -> base flavour]} {
        return ""
    }
    if {[string match HB* $base]} {
        return ""
    }
    set index [expr {[lsearch -exact $ntm_flavour_ladder $flavour] + $step}]
    if {$index < 0 || $index >= [llength $ntm_flavour_ladder]} {
        return ""
    }
    set name ${base}_ASAP7_75t_[lindex $ntm_flavour_ladder $index]
    if {[ntm_is_dont_use $name]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */$name] 0]
}

# The worst setup (max) or hold (min) slack over all pins of an instance and the worst slew at the
# loads of its outputs' nets, over the loaded corners (ps); 1e9 for none.
proc ntm_inst_slacks {inst} {
    set setup 1e9
    set hold 1e9
    set slew 0
    foreach pin [get_pins -of_objects $inst] {
        foreach {side var} {max setup min hold} {
            set slack [get_property $pin slack_$side]
            if {$slack ne "" && $slack ne "INF" && $slack < [set $var]} {
                set $var $slack
            }
        }
        if {[get_property $pin direction] eq "output"} {
            set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net ne "NULL"} {
                set slew [expr {max($slew, [ntm_net_worst_slew $net])}]
            }
        }
    }
    return [list $setup $hold $slew]
}

# Cells that may take another flavour: those with a Liberty view whose outputs are not on a clock
# network, so that clock buffers and clock gates keep the tree's balance.
proc ntm_swappable {inst} {
    if {[$inst liberty_cell] eq "NULL"} {
        return 0
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
            return 0
        }
    }
    return 1
}

# The instances on the worst path of each endpoint under the bar (setup: -path_delay max, hold:
# min), each with the worst slack among the paths that name it, as a list of {name slack}, worst
# first.
proc ntm_path_cells {delay bar} {
    set ends [find_timing_paths -path_delay $delay -slack_max $bar \
        -group_path_count 100000 -endpoint_path_count 1]
    set cells [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq "" || ![ntm_swappable $inst]} continue
            set name [get_full_name $inst]
            if {![dict exists $cells $name] || [dict get $cells $name] > $slack} {
                dict set cells $name $slack
            }
        }
    }
    return [list [llength $ends] [lsort -real -index 1 [lmap {name slack} $cells {list $name $slack}]]]
}

# Setup: cells on the paths under setup_bar (ps) take the next faster flavour where that raises the
# worst setup slack through the cell, and every path through it keeps hold_floor (ps) of hold slack
# or more than before, and its nets keep slew_bar (ps) or less than before. Rounds go on while a
# cell changes. Returns a list of {name from to}.
proc ntm_swap_for_setup {setup_bar hold_floor slew_bar max_rounds} {
    set swaps {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        lassign [ntm_path_cells max $setup_bar] ends cells
        set round_swaps 0
        set kept 0
        foreach entry $cells {
            set name [lindex $entry 0]
            set inst [sta::find_instance $name]
            set from [get_name [$inst liberty_cell]]
            set faster [ntm_flavour_step $from 1]
            if {$faster eq ""} continue
            lassign [ntm_inst_slacks $inst] setup_before hold_before slew_before
            if {$setup_before >= $setup_bar} continue
            ntm_replace $name $faster
            lassign [ntm_inst_slacks $inst] setup_after hold_after slew_after
            if {$setup_after <= $setup_before + 0.05
                || ($hold_after < $hold_floor && $hold_after < $hold_before)
                || ($slew_after > $slew_bar && $slew_after > $slew_before)} {
                ntm_replace $name [lindex [get_lib_cells */$from] 0]
                incr kept
                continue
            }
            lappend swaps [list $name $from [get_name $faster]]
            incr round_swaps
        }
        utl::info FLW 130 "setup swap round $round: $ends endpoints under $setup_bar ps, [llength $cells] cells on them, $round_swaps made faster, $kept kept"
        if {$round_swaps == 0} break
    }
    return $swaps
}

# Hold: cells on the paths under hold_bar (ps) take the next slower flavour where that raises the
# worst hold slack through the cell, and every path through it keeps setup_floor (ps) of setup
# slack, and its nets keep slew_bar (ps) or less than before. Returns a list of {name from to}.
proc ntm_swap_for_hold {hold_bar setup_floor slew_bar max_rounds} {
    set swaps {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        lassign [ntm_path_cells min $hold_bar] ends cells
        set round_swaps 0
        set kept 0
        foreach entry $cells {
            set name [lindex $entry 0]
            set inst [sta::find_instance $name]
            set from [get_name [$inst liberty_cell]]
            set slower [ntm_flavour_step $from -1]
            if {$slower eq ""} continue
            lassign [ntm_inst_slacks $inst] setup_before hold_before slew_before
            if {$hold_before >= $hold_bar} continue
            ntm_replace $name $slower
            lassign [ntm_inst_slacks $inst] setup_after hold_after slew_after
            if {$hold_after <= $hold_before + 0.05 || $setup_after < $setup_floor
                || ($slew_after > $slew_bar && $slew_after > $slew_before)} {
                ntm_replace $name [lindex [get_lib_cells */$from] 0]
                incr kept
                continue
            }
            lappend swaps [list $name $from [get_name $slower]]
            incr round_swaps
        }
        utl::info FLW 131 "hold swap round $round: $ends endpoints under $hold_bar ps, [llength $cells] cells on them, $round_swaps made slower, $kept kept"
        if {$round_swaps == 0} break
    }
    return $swaps
}

# Slew: the driver of each signal net over slew_bar (ps) takes the next faster flavour where that
# lowers the worst slew at the net's loads, and every path through the driver keeps hold_floor (ps)
# of hold slack or more than before. Rounds go on while a driver changes. Returns a list of
# {name from to}.
proc ntm_swap_for_slew {block slew_bar hold_floor max_rounds} {
    set swaps {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set nets [ntm_nets_over $block $slew_bar]
        set round_swaps 0
        set kept 0
        foreach net $nets {
            set name [[[$net getFirstOutput] getInst] getName]
            set inst [sta::find_instance $name]
            if {$inst eq "NULL" || $inst eq "" || ![ntm_swappable $inst]} continue
            set from [get_name [$inst liberty_cell]]
            set faster [ntm_flavour_step $from 1]
            if {$faster eq ""} continue
            set slew_before [ntm_net_worst_slew $net]
            set hold_before [lindex [ntm_inst_slacks $inst] 1]
            ntm_replace $name $faster
            set slew_after [ntm_net_worst_slew $net]
            set hold_after [lindex [ntm_inst_slacks $inst] 1]
            if {$slew_after >= $slew_before - 0.05
                || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
                ntm_replace $name [lindex [get_lib_cells */$from] 0]
                incr kept
                continue
            }
            lappend swaps [list $name $from [get_name $faster]]
            incr round_swaps
        }
        utl::info FLW 139 "slew swap round $round: [llength $nets] nets over $slew_bar ps, $round_swaps drivers made faster, $kept kept"
        if {$round_swaps == 0} break
    }
    return $swaps
}

# The master and place of every instance and the size of every net's wire (its count of wire
# elements), for ntm_check_flavour_swaps.
proc ntm_layout_snapshot {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
    }
    return [list $masters $wires]
}

# Stops the stage unless every instance kept its place and its master or took another flavour of
# the same cell, the number of instances is the same, and every net kept its wire, against a
# snapshot taken before the edits.
proc ntm_check_flavour_swaps {block snapshot} {
    lassign $snapshot masters wires
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set after [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            utl::error FLW 136 "$name was added"
        }
        set place [dict get $masters $name]
        set before [lindex $place 0]
        if {$before ne $after && [regsub {_(R|L|SL)$} $before {}] ne [regsub {_(R|L|SL)$} $after {}]} {
            utl::error FLW 135 "$name changed from $before to $after"
        }
        if {[lrange $place 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            utl::error FLW 138 "$name moved from [lrange $place 1 end] to [$inst getLocation] [$inst getOrient]"
        }
    }
    if {[llength [$block getInsts]] != [dict size $masters]} {
        utl::error FLW 136 "the number of instances changed from [dict size $masters] to [llength [$block getInsts]]"
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        set now [expr {$wire eq "NULL" ? 0 : [$wire count]}]
        if {![dict exists $wires [$net getName]] || [dict get $wires [$net getName]] != $now} {
            utl::error FLW 137 "[$net getName] changed its wire"
        }
    }
}

# Port skew: each port register over bar_ps from the mean clock arrival at a loaded corner, the
# worst first, has its clock buffers (the nearest max_buffers, through clock gates; see
# flow/trim_skew.tcl) take a slower flavour if it is early or a faster one if it is late, one buffer
# and one step at a time. A step is kept if it brings the register over 0.5 ps nearer the mean, no
# other port register goes over the bar, and the design's worst setup and hold slack each stay at
# or above the lower of its value before and its floor (ps). The trim stage can only change drives,
# which keep a buffer's place; a flavour also keeps every wire. Returns {register buffer from to}
# for each buffer changed.
proc ntm_swap_for_port_skew {bar_ps max_buffers setup_floor hold_floor} {
    set port_names [ntm_port_registers]
    set changes {}
    set offsets [ntm_port_offsets $port_names]
    set over {}
    dict for {register corners} $offsets {
        set offset [ntm_worst_offset $corners]
        if {abs($offset) > $bar_ps} {
            lappend over [list $register $offset]
        }
    }
    utl::info FLW 142 [format "%d port registers over %.1f ps of the mean at a loaded corner" [llength $over] $bar_ps]
    foreach entry [lsort -real -decreasing -index 1 [lmap e $over {list [lindex $e 0] [expr {abs([lindex $e 1])}]}]] {
        set register [lindex $entry 0]
        set start [ntm_worst_offset [dict get $offsets $register]]
        set offset $start
        foreach buffer [ntm_clock_buffers $register $max_buffers] {
            if {abs($offset) <= $bar_ps} break
            set name [$buffer getName]
            set from [[$buffer getMaster] getName]
            set other [ntm_flavour_step $from [expr {$offset < 0 ? -1 : 1}]]
            if {$other eq ""} continue
            set setup_before [sta::worst_slack -max]
            set hold_before [sta::worst_slack -min]
            ntm_replace $name $other
            set trial [ntm_port_offsets $port_names]
            set spoilt 0
            dict for {other_register corners} $trial {
                if {$other_register ne $register && abs([ntm_worst_offset $corners]) > $bar_ps
                    && abs([ntm_worst_offset [dict get $offsets $other_register]]) <= $bar_ps} {
                    set spoilt 1
                    break
                }
            }
            set trial_offset [ntm_worst_offset [dict get $trial $register]]
            set setup_after [sta::worst_slack -max]
            set hold_after [sta::worst_slack -min]
            set floor_setup [expr {min($setup_before, $setup_floor * 1e-12)}]
            set floor_hold [expr {min($hold_before, $hold_floor * 1e-12)}]
            if {$spoilt || abs($trial_offset) >= abs($offset) - 0.5
                || $setup_after < $floor_setup || $hold_after < $floor_hold} {
                ntm_replace $name [lindex [get_lib_cells */$from] 0]
                utl::info FLW 143 [format "%s: %s %s -> %s not kept (%+.1f -> %+.1f ps, setup %.2f ps, hold %.2f ps%s)" \
                    $register $name $from [get_name $other] $offset $trial_offset [expr {$setup_after * 1e12}] \
                    [expr {$hold_after * 1e12}] [expr {$spoilt ? ", another register over the bar" : ""}]]
                continue
            }
            lappend changes [list $register $name $from [get_name $other]]
            utl::info FLW 144 [format "%s: %s %s -> %s, %+.1f -> %+.1f ps" $register $name $from [get_name $other] \
                $offset $trial_offset]
            set offsets $trial
            set offset $trial_offset
        }
        if {abs($offset) > $bar_ps} {
            utl::info FLW 145 [format "%s stays at %+.1f ps (from %+.1f)" $register $offset $start]
        }
    }
    return $changes
}
