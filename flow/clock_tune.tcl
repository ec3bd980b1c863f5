# LEAVES
# The tree builder forms some leaf clusters by the buffer's load limit alone, so one BUFx12 could
# drive 25 flops spread over 80 um, at up to 220 ps of slew. Such a leaf is split along its longer
# side until every part fits the bounds below, and each part gets a buffer of its own on the same
# input net. The depth of the tree stays as it was.
set leaf_span_limit 24.0
set leaf_fanout_limit 14
set leaf_copy_master BUFx8_ASAP7_75t_L

# Sinks, each {iterm x y}, cut in halves along the longer side until every part fits the bounds.
proc sink_parts {sinks span_limit fanout_limit} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($dx <= $span_limit && $dy <= $span_limit && [llength $sinks] <= $fanout_limit) \
            || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_parts [lrange $sorted 0 [expr {$half - 1}]] $span_limit $fanout_limit] \
        [sink_parts [lrange $sorted $half end] $span_limit $fanout_limit]]
}

proc split_clock_leaves {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set split_nets 0
    set new_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set sinks {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getInst] isBlock] || ![[[$iterm getInst] getMaster] isSequential]} {
                incr other
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {$other > 0 || [llength $sinks] == 0} continue
        set parts [sink_parts $sinks $::leaf_span_limit $::leaf_fanout_limit]
        if {[llength $parts] < 2} continue

        set input [[$buffer findITerm A] getNet]
        set index 0
        foreach part $parts {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $part {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set x [expr {round($sum_x / [llength $part] * $dbu)}]
            set y [expr {round($sum_y / [llength $part] * $dbu)}]
            if {$index == 0} {
                $buffer setLocation $x $y
            } else {
                set name [$buffer getName]_split_$index
                set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_copy_master] $name]
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect $input
                [$copy findITerm Y] connect $copy_net
                foreach sink $part {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                incr new_buffers
            }
            incr index
        }
        incr split_nets
    }
    utl::info FLW 42 "$split_nets clock leaves split, $new_buffers leaf buffers added"
}

# BRANCH BUFFERS
# The tree builder places each last-level branch buffer at its point of the H-tree, which may lie far
# from the leaves that it was given: run 9's clkbuf_4_2__f_clk drove 13 leaves within 22 x 31 um
# from up to 109 um away, so one trunk of 100 um carried the whole group's load, and its leaves
# were the latest of the tree at global route. Each such buffer moves to its sinks' centroid, and
# the long wire becomes its own input, which carries one load.
set branch_pattern {clkbuf_4_*}
set branch_move_limit 15.0

proc center_branch_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set moved 0
    set longest 0.0
    foreach inst [$block getInsts] {
        if {![string match $::branch_pattern [$inst getName]]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count == 0} continue
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        lassign [$inst getLocation] old_x old_y
        set distance [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
        if {$distance <= $::branch_move_limit} continue
        $inst setLocation $x $y
        incr moved
        set longest [expr {max($longest, $distance)}]
    }
    utl::info FLW 43 [format "%d branch buffers moved to their sinks' centroid, the furthest by %.1f um" $moved $longest]
}

# CLOCK GATES AT THE LEAVES
# Each clock gate is copied once for every cluster of its registers, and each copy sits in its
# cluster and drives it directly. Every gate then hangs on the one clk tree like a leaf buffer, and
# the tree builder balances the gates against the free registers' leaves. Built as one subtree per
# gate (run 6), the gated registers arrived up to 160 ps after the free ones at FF.
proc clone_gates {span_limit fanout_limit master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set gates 0
    set clones 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        $gate swapMaster $master
        set index 0
        foreach part [sink_parts $sinks $span_limit $fanout_limit] {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $part {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set x [expr {round($sum_x / [llength $part] * $dbu)}]
            set y [expr {round($sum_y / [llength $part] * $dbu)}]
            if {$index == 0} {
                $gate setLocation $x $y
            } else {
                set clone [odb::dbInst_create $block $master [$gate getName]_clone_$index]
                $clone setLocation $x $y
                $clone setPlacementStatus PLACED
                foreach pin {CLK ENA SE} {
                    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$output getName]_clone_$index]
                $net setSigType CLOCK
                [$clone findITerm GCLK] connect $net
                foreach sink $part {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            incr index
        }
        incr gates
    }
    utl::info FLW 44 "$gates clock gates, $clones copies added at their registers"
}
