source flow/setup.tcl
load_stage detail_place
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# CELLS
# Placed cells leave out taps. Units are the top-level instances, with the lanes counted together.
proc unit_of {name} {
    set top [lindex [split $name /] 0]
    if {[string first / $name] < 0} {
        return top
    }
    regsub {^gen_lane\\?\[\d+\\?\]\.} $top {} top
    return $top
}

proc pin_side_of {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    }
}

set cells 0
set flops 0
set slvt 0
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDFH* $name]} {
        incr flops
    }
    dict incr units [unit_of [$inst getName]]
}
# Utilization counts cells, taps and macros over the core, as the floorplan check does.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open $report_dir/cells.rpt w]
puts $report [format "placed cells %d, scan flops %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts $report [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * $used / ($core_width * $core_height)}]]
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "%-20s %7d" $unit $count]
}
close $report
report_design_area

# SLOW CORNER SETUP
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
puts [format "slow corner: WNS %.1f ps, TNS %.1f ps" $worst $total]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $report_dir/hold_slow.rpt

# Failing endpoints by the units at either end of their worst path.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
puts "slow corner: [llength $paths] failing setup endpoints"
set by_unit {}
foreach path $paths {
    set slack [get_property $path slack]
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to [unit_of [get_full_name [get_property $path endpoint]]]
    set key "$from -> $to"
    if {![dict exists $by_unit $key]} {
        dict set by_unit $key [list 0 0.0 0.0]
    }
    lassign [dict get $by_unit $key] count worst_slack total_slack
    dict set by_unit $key [list [incr count] [expr {min($worst_slack, $slack)}] [expr {$total_slack + $slack}]]
}
set report [open $report_dir/setup_by_unit.rpt w]
puts $report [format "%-44s %9s %10s %12s" "start unit -> end unit" endpoints "worst ps" "total ps"]
foreach {key figures} [lsort -stride 2 -index {1 1} -real $by_unit] {
    lassign $figures count worst_slack total_slack
    puts $report [format "%-44s %9d %10.1f %12.1f" $key $count $worst_slack $total_slack]
}
close $report

# HOLD AT BOTH CORNERS
# No hold repair has run yet, and the clocks are still ideal.
foreach corner {slow fast} {
    set worst [sta::worst_slack -min -corner $corner]
    set total [sta::total_negative_slack -min -corner $corner]
    set failing [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    puts [format "%s corner hold: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $worst $total $failing]
}
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/hold_fast.rpt

# CONGESTION
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# PICTURE
# Outlines of the die, the core, every macro and every cell by unit, for flow/layout_image.py.
set picture [open $report_dir/placement.txt w]
proc box_of {box} {
    return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $picture "die [box_of [$block getDieArea]]"
puts $picture "core [box_of [$block getCoreArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $picture "macro [box_of [$inst getBBox]] [pin_side_of $inst]"
    } elseif {![string match TAPCELL* [$master getName]]} {
        puts $picture "[unit_of [$inst getName]] [box_of [$inst getBBox]]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        puts $picture "pin [box_of [$bpin getBBox]]"
    }
}
close $picture
