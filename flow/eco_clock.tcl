# SLOW CLOCK LEAVES FOR THE ECO STAGE
# On the routed database of 6dd620d's flow, six leaf buffers of the clk tree (BUFx8, 10 to 16 clock
# gates each, 28 to 40 fF) took 80 to 98 ps at SS from their input to their farthest clock gate,
# against about 45 for most leaves. One of them, clkbuf_leaf_71_clk, clocks the export FIFO's slot
# 7 record registers, which sign-off read 55.6 ps after the mean at SS (at most 44.4). A leaf over
# the bar takes the next larger buffer, up to max_steps times, while each step shortens its stage.
# Resizing keeps the net's extracted wire, so the session times the result.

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

# Leaf buffers (a clock gate or a register among their loads) whose stage is over bar_ps.
# Returns {name master before after} for each buffer resized.
proc ntm_speed_slow_leaves {bar_ps max_steps} {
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
