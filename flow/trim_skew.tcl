# PORT-REGISTER SKEW FOR THE TRIM STAGE
# Sign-off holds every register on a port path within 5% of the period (44.4 ps) of the mean clock
# arrival at each corner. On the run of 22fdf6f the trim stage's session read the plate directory's
# epoch_bit registers 49.9 ps before the mean at the slow corner; one drive step down of their
# gated subtree's last buffer (BUFx12 to BUFx10) did not move them, and a step that stops at the
# first change taken back cannot go further. This one walks the register's clock buffers from the
# register towards the root (through clock gates) and, for each, the drives one after another, and
# keeps the best.

# The buffers that clock an instance, nearest first, through clock gates: at most depth of them.
proc ntm_clock_buffers {inst_name depth} {
    set block [ord::get_db_block]
    set found {}
    set pin [[$block findInst $inst_name] findITerm CLK]
    for {set level 0} {$level < 8 && [llength $found] < $depth} {incr level} {
        set net [$pin getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend found $inst
            set pin [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set pin [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $found
}

# The worst offset from the mean over the loaded corners (ps, signed).
proc ntm_worst_offset {corners} {
    set worst 0.0
    dict for {corner offset} $corners {
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# Port registers over bar_ps from the mean at a loaded corner, the worst first: each of the
# register's clock buffers in turn, nearest first, takes smaller drives for an early register or
# larger ones for a late one, up to max_steps, and keeps the drive that brings the register nearest
# the mean while no port register within the bar goes over it; the walk stops once the register is
# within the bar. Returns {register buffer from to} for each buffer changed.
proc ntm_balance_port_skew {bar_ps buffers max_steps max_registers} {
    set port_names [ntm_port_registers]
    set changes {}
    set given_up [dict create]
    set offsets [ntm_port_offsets $port_names]
    foreach corner {slow fast} {
        set values [lmap {register corners} $offsets {dict get $corners $corner}]
        utl::info FLW 119 [format "%d port registers at the %s corner from %+.1f to %+.1f ps of the mean" \
            [llength $values] $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    for {set count 0} {$count < $max_registers} {incr count} {
        set worst ""
        set worst_offset 0.0
        dict for {register corners} $offsets {
            set offset [ntm_worst_offset $corners]
            if {abs($offset) > $bar_ps && abs($offset) > abs($worst_offset) && ![dict exists $given_up $register]} {
                set worst $register
                set worst_offset $offset
            }
        }
        if {$worst eq ""} break
        set start_offset $worst_offset
        foreach buffer [ntm_clock_buffers $worst $buffers] {
            set first [$buffer getMaster]
            set best [$first getName]
            set best_offset $worst_offset
            set master $first
            for {set step 0} {$step < $max_steps} {incr step} {
                set other [expr {$worst_offset < 0 ? [ntm_previous_drive $master] : [ntm_next_drive $master]}]
                if {$other eq ""} break
                ntm_replace [$buffer getName] $other
                set master [[ord::get_db] findMaster [get_name $other]]
                set trial [ntm_port_offsets $port_names]
                set spoilt 0
                dict for {register corners} $trial {
                    if {abs([ntm_worst_offset $corners]) > $bar_ps && abs([ntm_worst_offset [dict get $offsets $register]]) <= $bar_ps} {
                        set spoilt 1
                        break
                    }
                }
                set offset [ntm_worst_offset [dict get $trial $worst]]
                if {!$spoilt && abs($offset) < abs($best_offset) - 0.5} {
                    set best [get_name $other]
                    set best_offset $offset
                }
                if {$spoilt || abs($offset) <= $bar_ps} break
            }
            ntm_replace [$buffer getName] [lindex [get_lib_cells */$best] 0]
            if {$best ne [$first getName]} {
                lappend changes [list $worst [$buffer getName] [$first getName] $best]
                utl::info FLW 112 [format "%s: %s %s -> %s, %+.1f -> %+.1f ps" $worst [$buffer getName] \
                    [$first getName] $best $worst_offset $best_offset]
                set offsets [ntm_port_offsets $port_names]
                set worst_offset [ntm_worst_offset [dict get $offsets $worst]]
            }
            if {abs($worst_offset) <= $bar_ps} break
        }
        if {abs($worst_offset) > $bar_ps} {
            utl::info FLW 113 [format "%s stays at %+.1f ps (from %+.1f)" $worst $worst_offset $start_offset]
            dict set given_up $worst 1
        }
    }
    return $changes
}
