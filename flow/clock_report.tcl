# Clock tree summary: register arrivals of gated against free branches at each corner, clock-pin
# slew, and the delay cells that hold repair has placed. Sourced by a stage after its tree is built,
# with the stage's parasitics estimated; writes reports/clock_tree_STAGE.txt.

proc gating_cell {net} {
    global gate_of_net
    set start [$net getName]
    if {[info exists gate_of_net($start)]} {
        return $gate_of_net($start)
    }
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
            break
        }
        if {![string match BUF* $master] && ![string match HB* $master]} break
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    set gate_of_net($start) $gate
    return $gate
}

# Registers whose data pin an input port reaches, or whose output reaches an output port, through
# combinational cells alone (scan ports left out): the registers that the port budgets time.
proc port_register_names {} {
    set block [ord::get_db_block]
    set found [dict create]
    set stack {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan* [$bterm getName]]} continue
        lappend stack [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}] 0]
    }
    set seen [dict create]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net direction depth
        set stack [lrange $stack 0 end-1]
        if {$depth > 12 || [dict exists $seen [$net getName],$direction]} continue
        dict set seen [$net getName],$direction 1
        if {$direction eq "forward"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst isBlock]} continue
                if {[[$inst getMaster] isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stack [list [$output getNet] forward [expr {$depth + 1}]]
                    }
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[$inst isBlock]} continue
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend stack [list [$input getNet] back [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc clock_tree_report {stage} {
    global build_dir
    set block [ord::get_db_block]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

    # ARRIVALS
    set lines {}
    foreach clock {clk aclk} {
        if {![dict exists $latencies $clock]} {
            utl::error FLW 40 "no register latency found for $clock"
        }
        set sums [dict create]
        dict for {pin corners} [dict get $latencies $clock] {
            set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
            set kind [expr {$net ne "NULL" && [gating_cell $net] ne "" ? "gated" : "free"}]
            dict for {corner time} $corners {
                set time [expr {$time * 1e12}]
                foreach key [list [list $corner $kind] [list $corner all]] {
                    if {![dict exists $sums $key]} {
                        dict set sums $key [list 0 0.0 $time $time]
                    }
                    lassign [dict get $sums $key] count total low high
                    dict set sums $key [list [incr count] [expr {$total + $time}] \
                        [expr {min($low, $time)}] [expr {max($high, $time)}]]
                }
            }
        }
        foreach key [lsort [dict keys $sums]] {
            lassign [dict get $sums $key] count total low high
            lappend lines [format "%-5s %-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock {*}$key $count \
                [expr {$total / $count}] $low $high [expr {$high - $low}]]
        }
    }

    # PORT REGISTERS
    # Their clock arrival against the mean of all the clock's registers, which the port budgets
    # count from; sign-off's bar is 5% of the period (44.4 ps).
    set port_names [port_register_names]
    set port_lines {}
    set clk_pins [dict get $latencies clk]
    set counts [dict create]
    set totals [dict create]
    dict for {pin corners} $clk_pins {
        dict for {corner time} $corners {
            dict incr counts $corner
            dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0.0) + $time * 1e12}]
        }
    }
    dict for {corner total} $totals {
        set mean [expr {$total / [dict get $counts $corner]}]
        set latest -1e9
        set earliest 1e9
        set latest_pin ""
        set over 0
        set count 0
        dict for {pin corners} $clk_pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![dict exists $port_names [$inst getName]] || ![dict exists $corners $corner]} continue
            incr count
            set offset [expr {[dict get $corners $corner] * 1e12 - $mean}]
            if {abs($offset) > 44.4} { incr over }
            if {$offset > $latest} { set latest $offset; set latest_pin [$inst getName] }
            set earliest [expr {min($earliest, $offset)}]
        }
        lappend port_lines [format "%-6s mean %6.1f ps, %d port registers from %+.1f to %+.1f ps, %d over 44.4 ps; latest %s" \
            $corner $mean $count $earliest $latest $over $latest_pin]
    }

    # SLEW AT CLOCK PINS
    # The flow loads the slow and fast corners only; the slow corner's slew bounds the typical one.
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > 60.0} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set slews [format "worst of the corners %.1f ps at %s, %d register clock pins over 60 ps" $worst $worst_pin $over]

    # DELAY CELLS
    set delay_cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match HB* $master]} {
            incr delay_cells
        } elseif {[string match hold* [$inst getName]]} {
            incr buffers
        }
    }

    file mkdir $build_dir/reports
    set report [open $build_dir/reports/clock_tree_$stage.txt w]
    puts $report "register clock arrival (ps, mean of early and late)"
    puts $report [format "%-5s %-6s %-6s %7s %8s %8s %8s %8s" clock corner kind count mean min max spread]
    puts $report [join $lines \n]
    puts $report "\nport registers on clk against the mean arrival of its registers"
    puts $report [join $port_lines \n]
    puts $report "\nclock pin slew"
    puts $report $slews
    puts $report "\nhold repair: $delay_cells delay cells (HB*), $buffers other buffers named hold*"
    close $report
    utl::info FLW 41 "clock tree report written to reports/clock_tree_$stage.txt"
}
