# SLEW REPAIR THAT THE ECO SESSION CAN STAND BEHIND
# The ECO session times untouched nets on the routed extraction and any net that it makes without
# wire, so repair_design's buffers there are placed blind (run 13c). Two edits need no estimate:
#
# - A driver's resizing keeps its net's wire, so the session times the result on the extraction.
#   Weak drivers of long or loaded data nets (a scan flop's QN into 17 loads, an OR4x1 into 80 um)
#   take the next larger cell of their function until their loads are under the bar.
# - The scan-enable nets into clock-gate and scan-flop SE pins are one buffer into 60 to 100 pins
#   spread over up to 50 um, and their slew is set by the wire, nearly the same at every corner
#   (the release 1.0 run: 386 ps at SS, 384 at TT, 395 at FF on lane 8's clock-gate copies). Each
#   such net over the bar is cut by geometry into groups of a few neighbouring pins, each group
#   behind a buffer of its own at its centre. The nets are constant in the functional mode, and in
#   shift mode scan_en has cycles to spare, so the added stage costs no path.
#
# Both edits look at the slew that the session reads on the extraction, against a bar below the
# specification's limit, since sign-off's own extraction read up to 16 ps more on the same nets.

# Signal nets, clock nets left out, whose worst input-pin slew over the loaded corners is above
# bar_ps.
proc ntm_nets_over {block bar_ps} {
    set over {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq "" || [get_property $pin is_clock]} continue
        if {[ntm_net_worst_slew $net] > $bar_ps} {
            lappend over $net
        }
    }
    return $over
}

# The worst slew over a net's input pins, over the loaded corners (ps).
proc ntm_net_worst_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 81 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc ntm_is_scan_enable_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "SE"
        && ([string match ICG* [$master getName]] || [string match SDF* [$master getName]])}]
}

# Whether a cell's name matches the flow's don't-use patterns, which set_dont_use does not show
# through the Liberty cell's dont_use property.
proc ntm_is_dont_use {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The next larger drive of a cell's function in its own threshold flavour, by the kit's names
# (FUNCTIONxDRIVE_ASAP7_75t_FLAVOUR), with the same pins and not on the don't-use list; "" if none.
proc ntm_next_drive {master} {
    if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> function flavour]} {
        return ""
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set next ""
    set next_area 0
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name] || [ntm_is_dont_use $name]} continue
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate eq "NULL" || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
        set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
        if {$candidate_area > $area && ($next eq "" || $candidate_area < $next_area)} {
            set next $cell
            set next_area $candidate_area
        }
    }
    return $next
}

# Drivers of data nets over the bar take the next larger cell of their function, in their own
# threshold flavour, up to max_steps times, while a load stays over bar_ps and each step lowers it.
# Scan-enable nets are left to their own split unless scan_enable is set. Returns the instances
# resized.
proc ntm_resize_weak_drivers {nets bar_ps max_steps {scan_enable 0}} {
    set resized {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst isBlock]} continue
        set skip 0
        foreach iterm [$net getITerms] {
            if {!$scan_enable && [$iterm getIoType] eq "INPUT" && [ntm_is_scan_enable_pin $iterm]} { set skip 1 }
        }
        if {$skip || [$net getSigType] eq "CLOCK"} continue
        set before [ntm_net_worst_slew $net]
        set first [$inst getMaster]
        set slew $before
        for {set step 0} {$step < $max_steps && $slew > $bar_ps} {incr step} {
            set master [$inst getMaster]
            set next [ntm_next_drive $master]
            if {$next eq ""} break
            replace_cell [get_cells [$inst getName]] $next
            set after [ntm_net_worst_slew $net]
            # Some larger cells of a function are slower into a load (XNOR2x2 against XNOR2x1):
            # a step that does not lower the slew is taken back, and the search ends.
            if {$after >= $slew} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
                break
            }
            set slew $after
        }
        if {[$inst getMaster] ne $first} {
            lappend resized [$inst getName]
        }
        utl::info FLW 82 [format "%s (%s): worst load slew %.1f -> %.1f ps" [$net getName] \
            [[$inst getMaster] getName] $before [ntm_net_worst_slew $net]]
    }
    return [lsort -unique $resized]
}

# Cuts a list of {iterm x y} into groups of at most group pins within span um, halving along the
# longer side.
proc ntm_bisect {items group span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $group && max($dx, $dy) <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [ntm_bisect [lrange $sorted 0 [expr {$half - 1}]] $group $span] \
                   [ntm_bisect [lrange $sorted $half end] $group $span]]
}

# Scan-enable nets over the bar are cut into groups, each behind a buffer of the given cell.
# Returns the number of buffers added.
proc ntm_split_scan_enable_nets {nets bar_ps group span cell} {
    set master [lindex [get_lib_cells */$cell] 0]
    set added 0
    foreach net $nets {
        set items {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {![ntm_is_scan_enable_pin $iterm]} {
                incr others
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend items [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        if {[llength $items] <= $group} continue
        set before [ntm_net_worst_slew $net]
        if {$before <= $bar_ps} continue
        set groups [ntm_bisect $items $group $span]
        foreach members $groups {
            set pins {}
            set sx 0
            set sy 0
            foreach item $members {
                lassign $item iterm x y
                lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            incr added
            insert_buffer -buffer_cell $master -load_pins $pins \
                -location [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]] \
                -buffer_name eco_scan_enable_$added -net_name eco_scan_enable_net_$added
        }
        utl::info FLW 83 [format "%s: %d scan-enable pins (worst %.1f ps) in %d groups, %d other loads" \
            [$net getName] [llength $items] $before [llength $groups] $others]
    }
    return $added
}

# Data nets still over the bar after the resizing, whose driver stands far from its loads: on the
# run of 2f4e00b a BUFx24 drove 21 gates 40 to 60 um away (net4659 in the formatter) and an
# OA222x2 drove one inverter 100 um away. The loads get a buffer of their own at their centre, or
# halfway for a single load, so the long wire carries one pin. Returns the number of buffers added.
proc ntm_buffer_far_loads {nets bar_ps distance_um cell} {
    set master [lindex [get_lib_cells */$cell] 0]
    set added 0
    foreach net $nets {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isBlock]} continue
        set slew [ntm_net_worst_slew $net]
        if {$slew <= $bar_ps} continue
        set items {}
        set scan_enable 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[ntm_is_scan_enable_pin $iterm] || [[$iterm getInst] isBlock]} { set scan_enable 1 }
            set box [[$iterm getInst] getBBox]
            lappend items [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        if {$scan_enable || [llength $items] == 0} continue
        set box [[$driver getInst] getBBox]
        set dx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set dy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set sx 0.0
        set sy 0.0
        foreach item $items {
            set sx [expr {$sx + [lindex $item 1]}]
            set sy [expr {$sy + [lindex $item 2]}]
        }
        set cx [expr {$sx / [llength $items]}]
        set cy [expr {$sy / [llength $items]}]
        set far [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$far <= $distance_um} continue
        if {[llength $items] == 1} {
            set cx [expr {($cx + $dx) / 2}]
            set cy [expr {($cy + $dy) / 2}]
        }
        incr added
        set pins [lmap item $items {sta::find_pin [[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]}]
        insert_buffer -buffer_cell $master -load_pins $pins -location [list $cx $cy] \
            -buffer_name eco_far_$added -net_name eco_far_net_$added
        utl::info FLW 87 [format "%s: %d loads %.1f um from the driver (worst slew %.1f ps) behind %s" \
            [$net getName] [llength $items] $far $slew [get_name $master]]
    }
    return $added
}
