# SLOW CLOCK LEAVES FOR THE ECO STAGE
# On the routed database of 6dd620d's flow, six leaf buffers of the clk tree (BUFx8, 10 to 16 clock
# gates each, 28 to 40 fF) took 80 to 98 ps at SS from their input to their farthest clock gate,
# against about 45 for most leaves. One of them, clkbuf_leaf_71_clk, clocks the export FIFO's slot
# 7 record registers, which sign-off read 55.6 ps after the mean at SS (at most 44.4). A leaf over
# the bar that clocks a late port register takes the next larger buffer, up to max_steps times,
# while each step shortens its stage. Resizing keeps the net's extracted wire, so the session times
# the result. Leaves without a late port register stay: on the run of d78a66d, a faster
# clkbuf_leaf_114_clk clocked lane 1's operand registers early, and their paths into stage_1_x
# missed hold at FF by 3.0 ps.

# The stage of a clock buffer: from its input's arrival to the latest of its loads (ps, worst over
# the loaded corners).
proc ntm_clock_stage {inst net} {
    set input [sta::find_pin [$inst getName]/A]
    set start [get_property $input arrival_max_rise]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival - $start > $worst} {
            set worst [expr {$arrival - $start}]
        }
    }
    return $worst
}

# Registers under a clock net, through clock gates and buffers: a dict of instance names.
proc ntm_clock_net_registers {net} {
    set found [dict create]
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stack [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Leaf buffers (a clock gate or a register among their loads) whose stage is over bar_ps and
# that clock one of the registers named in late (a dict). Returns {name master before after} for
# each buffer resized.
proc ntm_speed_slow_leaves {bar_ps max_steps late} {
    set block [ord::get_db_block]
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] eq "INPUT" && ([string match ICG* [$master getName]] || [$master isSequential])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} continue
        set first [[$inst getMaster] getName]
        set before [ntm_clock_stage $inst $net]
        if {$before <= $bar_ps} continue
        set clocks_late 0
        foreach register [dict keys [ntm_clock_net_registers $net]] {
            if {[dict exists $late $register]} {
                set clocks_late 1
                break
            }
        }
        if {!$clocks_late} continue
        set stage $before
        for {set step 0} {$step < $max_steps && $stage > $bar_ps} {incr step} {
            set master [[$inst getMaster] getName]
            set next [ntm_next_drive [$inst getMaster]]
            if {$next eq ""} break
            replace_cell [get_cells [$inst getName]] $next
            set after [ntm_clock_stage $inst $net]
            if {$after >= $stage} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
                break
            }
            set stage $after
        }
        utl::info FLW 95 [format "%s (%s -> %s): stage %.1f -> %.1f ps" [$inst getName] $first \
            [[$inst getMaster] getName] $before $stage]
        if {[[$inst getMaster] getName] ne $first} {
            lappend changed [list [$inst getName] $first $before $stage]
        }
    }
    return $changed
}
