# READY FAN-OUT FOR THE ECO STAGE
# pair_ready selects every bit of the pair output slices (about 240 select pins and four select
# inverters, along some 50 um of the east edge). Repair left it as an uneven tree: on the routed
# database of the flow at 6dd620d, 68 select pins hung on the port's input buffer itself and 89 on
# one BUFx16f whose wire spread over 26 um (45 ps of wire delay and 139 ps of slew at its far pins at
# SS). The short branches then missed hold at FF (-12.1 ps before repair) while the long ones missed
# setup at SS, because the output slices are clocked before the reference register at SS and after
# it at FF. The tree is rebuilt with one depth for every select pin: each select inverter is copied
# for each group of its own neighbouring pins, and the input buffer drives a buffer for each group
# of neighbouring select pins and inverter inputs. The delay cells that hold repair had put behind
# the select gates of the short branches (HB4, about 105 ps at SS) go, and the ECO stage's hold
# repair, which keeps a setup reserve, gives back only what the even tree still needs.

# Input pins of a net, as {iterm x y} with the instance's centre in um.
proc ntm_load_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set box [[$iterm getInst] getBBox]
        lappend items [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $items
}

proc ntm_centre {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

proc ntm_sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Removes the delay cells of hold repair that an instance's output drives, chains included; their
# loads go back on the instance's output net. Returns the number removed.
proc ntm_strip_delay_cells {inst} {
    set removed 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set again 1
        while {$again} {
            set again 0
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[$load getIoType] ne "INPUT" || ![string match HB* [[$cell getMaster] getName]]} continue
                set out [[$cell findITerm Y] getNet]
                $load disconnect
                if {$out ne "NULL"} {
                    foreach moved [$out getITerms] {
                        if {[$moved getInst] eq $cell} continue
                        $moved disconnect
                        $moved connect $net
                    }
                    [$cell findITerm Y] disconnect
                    if {[llength [$out getBTerms]] == 0} {
                        odb::dbNet_destroy $out
                    }
                }
                odb::dbInst_destroy $cell
                incr removed
                set again 1
                break
            }
        }
    }
    return $removed
}

# Rebuilds the fan-out of an input port behind its input buffer: groups of at most group pins
# within span um behind a buffer each and, with region_group above zero, those buffers in regions
# of at most region_group within region_span um behind one more buffer each. Returns the names of
# the cells that kept their master but moved, which legalization must not hold in place.
proc ntm_rebuild_ready_tree {port group span buffer_cell {region_group 0} {region_span 0}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 90 "no port $port"
    }
    set port_loads [ntm_load_items [$bterm getNet]]
    if {[llength $port_loads] != 1} {
        utl::error FLW 91 "$port drives [llength $port_loads] pins, not one input buffer"
    }
    set input_buffer [[lindex $port_loads 0 0] getInst]
    if {![string match BUF* [[$input_buffer getMaster] getName]]} {
        utl::error FLW 91 "$port drives [[$input_buffer getMaster] getName], not an input buffer"
    }
    set top [[$input_buffer findITerm Y] getNet]

    # The present tree: its buffers, the select inverters and the select pins.
    set tree_buffers {}
    set inverters {}
    set selects {}
    set stack [list $top]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach item [ntm_load_items $net] {
            set iterm [lindex $item 0]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend tree_buffers $inst
                lappend stack [[$inst findITerm Y] getNet]
            } elseif {[string match INV* $master]} {
                lappend inverters $inst
            } else {
                lappend selects $item
            }
        }
    }

    # Every select pin and inverter input moves to the input buffer's net; the old buffers go.
    foreach item $selects {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $top} {
            $iterm disconnect
            $iterm connect $top
        }
    }
    foreach inst $inverters {
        set iterm [$inst findITerm A]
        if {[$iterm getNet] ne $top} {
            $iterm disconnect
            $iterm connect $top
        }
    }
    set removed 0
    foreach inst $tree_buffers {
        set out [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
        incr removed
    }

    # Each select inverter is copied for each group of its own pins; the first group keeps it.
    set copies 0
    set moved {}
    set dbu [$block getDefUnits]
    foreach inst $inverters {
        set out [[$inst findITerm Y] getNet]
        set parts [ntm_bisect [ntm_load_items $out] $group $span]
        lassign [ntm_centre [lindex $parts 0]] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        lappend moved [$inst getName]
        foreach members [lrange $parts 1 end] {
            incr copies
            set name [$inst getName]_eco_copy_$copies
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$copy findITerm A] connect $top
            [$copy findITerm Y] connect $net
            foreach item $members {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            lassign [ntm_centre $members] x y
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
        }
    }

    # The delay cells behind the select gates and behind the inverters' gates go.
    set stripped 0
    set gates [lmap item $selects {[lindex $item 0] getInst}]
    foreach inst $inverters {
        foreach item [ntm_load_items [[$inst findITerm Y] getNet]] {
            lappend gates [[lindex $item 0] getInst]
        }
    }
    foreach inst [lsort -unique $gates] {
        incr stripped [ntm_strip_delay_cells $inst]
    }

    # Select pins and inverter inputs, in groups of neighbours behind a buffer each.
    set buffers 0
    foreach members [ntm_bisect [ntm_load_items $top] $group $span] {
        incr buffers
        insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] \
            -load_pins [lmap item $members {ntm_sta_pin [lindex $item 0]}] \
            -location [ntm_centre $members] \
            -buffer_name eco_${port}_$buffers -net_name eco_${port}_net_$buffers
    }

    # The group buffers, in turn, in regions of neighbours behind a buffer each, so that the input
    # buffer's net joins a few region buffers rather than every group buffer along the edge.
    set regions 0
    if {$region_group > 0} {
        foreach members [ntm_bisect [ntm_load_items $top] $region_group $region_span] {
            incr regions
            insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] \
                -load_pins [lmap item $members {ntm_sta_pin [lindex $item 0]}] \
                -location [ntm_centre $members] \
                -buffer_name eco_${port}_region_$regions -net_name eco_${port}_region_net_$regions
        }
    }

    utl::info FLW 92 [format "%s: %d select pins and %d inverters; %d tree buffers and %d delay cells removed, %d group buffers behind %d region buffers, %d inverter copies" \
        $port [llength $selects] [llength $inverters] $removed $stripped $buffers $regions $copies]
    return $moved
}
