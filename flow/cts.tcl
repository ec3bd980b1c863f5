source flow/setup.tcl
load_stage scan_stitch
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts the SRAMs and register files on a macro tree of their own, which clocks
# them well ahead of the flops around them and costs hold buffers on every macro input. Their
# clock pins leave the net for the build and join the nearest leaf of the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {[[$iterm getNet] getName] ne "clk"} {
            utl::error FLW 20 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
utl::info FLW 21 "[llength $macro_clock_pins] macro clock pins taken off clk for the tree build"

# CLOCK GATES
# The gates are x1 from synthesis; as leaf drivers of up to 16 flops they become x3.
source flow/clock_tune.tcl
clone_gates 20.0 16 ICGx3_ASAP7_75t_L
detailed_placement

# CLOCK TREES
# The platform's clock wire figure is M3-like. The trunks route on M5 and above. Leaf clusters are
# bounded, since the clock-pin slew limit is 60 ps at TT. No clock net takes a non-default rule:
# the tree builder gives each gated subtree's root double spacing, and with the gate copies that
# came to 3,952 nets among the flops (run 8; run 6 had 320), where run 8's first router iteration
# took 2 h 40 min and left 40,357 markers (run 6: 32,249).
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -macro_clustering_size 16 \
    -macro_clustering_max_diameter 40 \
    -repair_clock_nets

# MACRO CLOCKS
# Each macro clock pin gets a BUFx12 of its own, fed from the net above the nearest register leaf:
# the pins' load on a shared leaf slowed its flops by up to 90 ps, and the extra stage brings the
# macro back to the leaf's arrival.
set leaf_drivers {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_regs [$net getName]]} {
        lappend leaf_drivers [$net getFirstOutput]
    }
}
if {[llength $leaf_drivers] == 0} {
    utl::error FLW 22 "no leaf of the clk tree was found"
}
foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach driver $leaf_drivers {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clock_buffer_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[[$best getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::info FLW 23 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [[$best getInst] getName], [expr {$best_distance / 1000.0}] um away"
}

# LEAVES AND BRANCHES
split_clock_leaves
center_branch_buffers
detailed_placement

# TIMING WITH THE TREE
# The ready inputs' output registers stay on the tree's own leaves. Clocked 20 ps after the mean
# (runs 7 and 8), they gave the ready paths time when each ready passed eight cells; through the
# late select (design review R18) the ports' minimum paths are short, and the same lag left the
# pair output slices 39 ps short of hold after the tree in run 9's first try.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER BY CLOCK LEAF
# Stitched by place alone, neighbouring flops of a chain hang on different leaves of the tree, and
# the skew between them makes many shift paths (QN straight to SI) miss hold. Each chain keeps its
# flops, regrouped by the leaf net that clocks them. A reset pipeline moves as one unit, in stage
# order, and never ends a chain.
set synchronizer_pattern {u_reset_*/stage*}

# Within a window of the chain's leg the groups run from the latest clock to the earliest, so that
# a hop between leaves never launches before it captures. Ordered by place alone, half of run 7's
# 5,679 hops between leaves needed a delay cell.
set scan_window 20.0
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set leaf [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
        if {$leaf ne "NULL" && [dict exists $corners slow]} {
            dict lappend leaf_arrival [$leaf getName] [dict get $corners slow]
        }
    }
}
dict for {leaf times} $leaf_arrival {
    dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc chain_flops_from_port {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 26 "scan_in\[$chain\] has no input buffer"
    }
    set net [[$buffer findITerm Y] getNet]
    set order {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                if {$next ne ""} {
                    utl::error FLW 27 "[$net getName] feeds two scan inputs"
                }
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend order $next
        set net [[$next findITerm QN] getNet]
        if {[llength $order] > 100000} {
            utl::error FLW 28 "chain $chain does not end"
        }
    }
    return [list $order $net]
}

proc hop_length {order} {
    set total 0
    set previous ""
    foreach inst $order {
        set location [$inst getLocation]
        if {$previous ne ""} {
            incr total [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        }
        set previous $location
    }
    return $total
}

set hops_before 0
set hops_after 0
set leaf_changes_before 0
set leaf_changes_after 0
set chain_report {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [chain_flops_from_port $chain] order last_net
    set out_buffer ""
    foreach iterm [$last_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq ""} {
        utl::error FLW 29 "chain $chain does not end on its output buffer"
    }

    # Units: a reset pipeline's stages in a row, or a single flop.
    set units {}
    set unit {}
    set unit_group ""
    foreach inst $order {
        set name [$inst getName]
        set group ""
        if {[string match $synchronizer_pattern $name]} {
            regexp {^(.*)/stage} $name -> group
        }
        if {$group ne "" && $group eq $unit_group} {
            lappend unit $inst
            continue
        }
        if {[llength $unit] > 0} {
            lappend units [list $unit_group $unit]
        }
        set unit [list $inst]
        set unit_group $group
    }
    lappend units [list $unit_group $unit]

    # Groups by the leaf net of each unit's first flop. The chain runs down the half of its region
    # nearer its scan_in pin and up the other half, through the groups in the order of their
    # centroids, and through each group's flops in the same direction.
    set members [dict create]
    set sum_x [dict create]
    set sum_y [dict create]
    foreach item $units {
        set inst [lindex $item 1 0]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend members $leaf [list $item $y]
        dict incr sum_x $leaf $x
        dict incr sum_y $leaf $y
    }
    set centroids {}
    dict for {leaf items} $members {
        set count [llength $items]
        lappend centroids [list $leaf [expr {double([dict get $sum_x $leaf]) / $count}] \
            [expr {double([dict get $sum_y $leaf]) / $count}]]
    }
    set centroids [lsort -real -index 1 $centroids]
    set half [expr {[llength $centroids] / 2}]
    set west [lrange $centroids 0 [expr {$half - 1}]]
    set east [lrange $centroids $half end]
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set west_x [lindex $centroids 0 1]
    set east_x [lindex $centroids end 1]
    if {abs($pin_x - $west_x) <= abs($pin_x - $east_x)} {
        set legs [list [list $west -decreasing] [list $east -increasing]]
    } else {
        set legs [list [list $east -decreasing] [list $west -increasing]]
    }
    set new_units {}
    foreach leg $legs {
        lassign $leg groups direction
        set windows {}
        set window {}
        set window_start ""
        foreach group [lsort -real $direction -index 2 $groups] {
            set y [lindex $group 2]
            if {$window_start ne "" && abs($y - $window_start) > $scan_window * $dbu} {
                lappend windows $window
                set window {}
                set window_start ""
            }
            if {$window_start eq ""} {
                set window_start $y
            }
            set leaf [lindex $group 0]
            lappend window [list $group [expr {[dict exists $leaf_arrival $leaf] ? [dict get $leaf_arrival $leaf] : 0.0}]]
        }
        lappend windows $window
        foreach window $windows {
            foreach item [lsort -real -decreasing -index 1 $window] {
                set group [lindex $item 0]
                foreach entry [lsort -real $direction -index 1 [dict get $members [lindex $group 0]]] {
                    lappend new_units [lindex $entry 0]
                }
            }
        }
    }
    if {[lindex $new_units end 0] ne ""} {
        set new_units [linsert [lrange $new_units 0 end-1] 0 [lindex $new_units end]]
    }
    set new_order {}
    foreach item $new_units {
        lappend new_order {*}[lindex $item 1]
    }
    if {[llength $new_order] != [llength $order]} {
        utl::error FLW 30 "chain $chain lost flops in the reorder"
    }

    foreach list [list $order $new_order] counter {leaf_changes_before leaf_changes_after} {
        set previous ""
        foreach inst $list {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr $counter
            }
            set previous $leaf
        }
    }
    incr hops_before [hop_length $order]
    incr hops_after [hop_length $new_order]

    # Stitching again: each flop's SI takes the previous flop's QN net.
    set shift_net [[[lindex $order 0] findITerm SI] getNet]
    foreach inst $new_order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $shift_net
    lappend chain_report [list $chain [llength $new_order] [[lindex $new_order 0] getName] [[lindex $new_order end] getName]]
}
set dbu [$block getDefUnits]
utl::info FLW 31 [format "scan hops between clock leaves: %d before the reorder, %d after; neighbour distance %.0f um before, %.0f um after" \
    $leaf_changes_before $leaf_changes_after [expr {double($hops_before) / $dbu}] [expr {double($hops_after) / $dbu}]]

set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-5s %-5s %6s  %-50s %s" chain clock length first last]
foreach item $chain_report {
    lassign $item chain length first last
    puts $report [format "%-5d %-5s %6d  %-50s %s" $chain [expr {$chain == 15 ? "aclk" : "clk"}] $length $first $last]
}
close $report

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# CLOCK BALANCE
# The aclk tree is far shorter than the clk tree. A chain of buffers at its root brings the mean
# arrival at its registers to that of clk plus the middle of the window, so the crossings between
# the two clocks see only the window.
set window_middle 55.0
proc aclk_shortfall {} {
    global window_middle
    estimate_parasitics -placement
    set clk_mean [mean_clock_arrival clk slow]
    set aclk_mean [mean_clock_arrival aclk slow]
    utl::info FLW 24 [format "mean arrival clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
    return [expr {$clk_mean + $window_middle - $aclk_mean}]
}

set aclk_loads [[$block findNet aclk] getITerms]
set chain_location [[[lindex $aclk_loads 0] getInst] getLocation]
set chain_end [$block findNet aclk]
set chain_length 0
proc extend_chain {count} {
    global block chain_end chain_length chain_location aclk_loads
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] aclk_balance_buffer_$chain_length]
        $buffer setLocation {*}$chain_location
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block aclk_balance_$chain_length]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $chain_end
        [$buffer findITerm Y] connect $net
        set chain_end $net
        incr chain_length
    }
    foreach iterm $aclk_loads {
        $iterm disconnect
        $iterm connect $chain_end
    }
}

set shortfall [aclk_shortfall]
if {$shortfall > 20.0} {
    extend_chain [expr {int($shortfall / 25.0)}]
    set step_delay [expr {($shortfall - [aclk_shortfall]) / $chain_length}]
    set more [expr {int(round([aclk_shortfall] / $step_delay))}]
    if {$more > 0} {
        extend_chain $more
    }
}
utl::info FLW 25 [format "aclk root chain of %d buffers, %.1f ps short of balance" $chain_length [aclk_shortfall]]

# LEGALIZATION
detailed_placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The HB delay cells are kept for hold repair only.
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source flow/clock_report.tcl
clock_tree_report cts

write_db $build_dir/cts.odb
