source flow/setup.tcl
read_db $build_dir/global_place.odb
set settings [expr {[info exists ::env(NTM_SETTINGS)] ? $::env(NTM_SETTINGS) : "flow/settings.tcl"}]
source $settings
set failures 0

proc verdict {name ok figure} {
    global failures
    if {$ok} {
        puts [format "PASS %-22s %s" $name $figure]
    } else {
        puts [format "FAIL %-22s %s" $name $figure]
        incr failures
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SETTINGS
# The specification's targets: 52% utilization at the start of placement, a 1.4:1 outline, signals
# on M1 to M7 and the power mesh alone on M8 and M9.
verdict settings_utilization [expr {abs($core_utilization - 0.52) < 1e-6}] "core_utilization $core_utilization"
verdict settings_aspect [expr {abs($core_aspect - 1.4) < 1e-6}] "core_aspect $core_aspect"
set top_layer M7
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set highest [lindex [split $range -] end]
    verdict settings_$name [expr {[layer_number $highest] <= [layer_number $top_layer]}] "$name $range"
}
foreach name {pin_layer_horizontal pin_layer_vertical} {
    set layer [set $name]
    verdict settings_$name [expr {[layer_number $layer] <= [layer_number $top_layer]}] "$name $layer"
}
verdict settings_pin_channel [expr {$pin_channel >= 5.0}] "pin_channel $pin_channel um"
verdict settings_macro_halo [expr {$macro_halo > 0 && $macro_halo < $pin_channel}] "macro_halo $macro_halo um"

# UTILIZATION AT THE START OF PLACEMENT
# Cells, taps and macros over the core, as the database stands before global placement.
set start [odb::dbDatabase_create]
odb::read_db $start $build_dir/scan.odb
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set used [expr {$used + [area_of [$inst getMaster]]}]
}
set core [$start_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
set tolerance 0.01
verdict utilization [expr {abs($utilization - $core_utilization) <= $tolerance}] \
    [format "%.2f%% of %.1f um2, target %.0f%% within %.0f points" [expr {100 * $utilization}] $core_area \
        [expr {100 * $core_utilization}] [expr {100 * $tolerance}]]

# OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - $core_aspect) <= 0.01}] \
    [format "core %.3f x %.3f um, %.3f:1" [microns [$core dx]] [microns [$core dy]] $aspect]

# MACROS
# Each macro lies inside the core on the manufacturing grid, fixed, and apart from the others. The
# edge that carries its signal pins faces a logic channel at least pin_channel wide, and every other
# gap to a macro or to the core edge is either closed or wide enough for rows and taps.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$west > 0 && $east == 0} {
        return west
    }
    if {$east > 0 && $west == 0} {
        return east
    }
    return mixed
}

# The distance from one side of a box to the nearest macro or core edge in front of it.
proc gap_from {inst side} {
    global macros core
    set box [$inst getBBox]
    switch $side {
        west { set gap [expr {[$box xMin] - [$core xMin]}] }
        east { set gap [expr {[$core xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$core yMin]}] }
        north { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {$side in {west east}} {
            if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
            set distance [expr {$side eq "west" ? [$box xMin] - [$near xMax] : [$near xMin] - [$box xMax]}]
        } else {
            if {[$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} continue
            set distance [expr {$side eq "south" ? [$box yMin] - [$near yMax] : [$near yMin] - [$box yMax]}]
        }
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
        }
    }
    return [microns $gap]
}

set closed 0.3
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && \
            [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            lappend overlaps [$other getName]
        }
    }
    verdict macro_legal [expr {$inside && $on_grid && $fixed && [llength $overlaps] == 0}] \
        "$name inside $inside grid $on_grid fixed $fixed overlaps {$overlaps}"

    set pins [pin_side $inst]
    set channel [expr {$pins eq "mixed" ? 0 : [gap_from $inst $pins]}]
    verdict macro_pin_channel [expr {$channel >= $pin_channel}] \
        [format "%s pins %s ([$inst getOrient]), channel %.2f um" $name $pins $channel]

    foreach side {west east south north} {
        if {$side eq $pins} continue
        set gap [gap_from $inst $side]
        verdict macro_gap [expr {$gap <= $closed || $gap >= $pin_channel}] [format "%s %s %.2f um" $name $side $gap]
    }
}

# Rows keep the halo clear round every macro.
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set intruders 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo && \
            [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
            incr intruders
        }
    }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders rows inside a $macro_halo um halo"

# PINS
# Network streams west, the force-pipeline interface east, AXI4-Lite, scan, clocks and resets north.
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        twr_* - plt_* - exp_* { set edge west }
        pair_* - frc_* { set edge east }
        default { set edge north }
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            incr placed
            set layer [[$shape getTechLayer] getName]
            switch $edge {
                west { set ok [expr {[$shape xMin] == [$die xMin]}] }
                east { set ok [expr {[$shape xMax] == [$die xMax]}] }
                north { set ok [expr {[$shape yMax] == [$die yMax]}] }
            }
            if {!$ok || [layer_number $layer] > [layer_number $top_layer]} {
                lappend misplaced "$name ($layer)"
            }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $placed > 0}] \
    "$placed pin shapes, misplaced: [lrange $misplaced 0 9]"

# SCAN
# Every storage cell is a scan flop whose SE is reached from scan_en through buffers alone, and
# both clock domains hold enough of them for their chains (15 on clk, 1 on aclk).
proc driven_by_port {net port} {
    global traced
    set start $net
    if {[dict exists $traced $start]} {
        return [dict get $traced $start]
    }
    set found 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq [[[ord::get_db_block] findBTerm $port] getNet]} {
            set found 1
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set traced $start $found
    return $found
}

set traced {}
set scan_flops 0
set plain 0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || ![driven_by_port $enable scan_en]} {
            incr loose
        }
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        incr plain
    }
}
verdict scan_flops [expr {$scan_flops > 0 && $plain == 0 && $loose == 0}] \
    "$scan_flops scan flops, $plain plain storage cells, $loose with SE off scan_en"

read_sdc constraints/flow.sdc
set domains {}
foreach clock {clk aclk} {
    dict set domains $clock [llength [all_registers -clock $clock]]
}
verdict scan_domains [expr {[dict get $domains clk] >= 15 && [dict get $domains aclk] >= 1}] \
    "registers by clock: $domains"

# ROUTING LAYERS
# No signal wire or pin above M7, and nothing but the supplies on M8 and M9.
set high {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {!$supply && [layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
                lappend high [$net getName]
            }
        }
    }
}
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[[ord::get_db_tech] findRoutingLayer $max_layer] getName] : "unset"}]
verdict routing_layers [expr {[llength $high] == 0 && $max_layer > 0 && $max_layer <= [layer_number $top_layer]}] \
    "top signal layer $max_name, signal nets above M7: [llength $high]"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
