# REROUTE FOR THE TRIM STAGE
# The trim stage keeps the wire of every net that its edits did not touch, so that sign-off reads
# those nets as the stage's session read them. With every wire destroyed and routed again along the
# guides (run 15d, 047fb51), the session's setup of +8.6 ps read -6.0 ps at sign-off on
# u_export/taken to exp_data[24], a path of long wires whose routes changed. Only the nets of the
# cells that the stage added or resized lose their wire. Should the detailed router stop on a pin
# without an access point (DRT-1231, met by the ECO stage on run 11 with only the changed nets
# destroyed, and by the run of 6846ce4 at u_plate_acc/export_register[6]'s SE pin), the nets on that
# pin's cell lose their wire too (signal nets) and the router runs again; after eight such stops every wire is
# destroyed and the router runs along the guides.
#
# The incremental global route may end with congestion: on the run of 22fdf6f the stage's 70 changed
# cells, 16 of them scan-enable group buffers in the merge queue, stopped it on GRT-0116 with no
# overflow figure. Where the guides cross, the detailed router resolves it; a route that it cannot
# finish stops the stage (FLW 51), and sign-off's routing, DRC and LVS checks judge the result.

proc ntm_destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

proc ntm_trim_route_once {} {
    global build_dir
    detailed_route \
        -output_drc $build_dir/reports/trim_route_drc.rpt \
        -or_seed 42 \
        -verbose 1
}

# changed: the names of the instances that the stage added or resized. Returns the number of nets
# whose wire was destroyed.
proc ntm_trim_reroute {block changed} {
    global build_dir
    file mkdir $build_dir/reports
    global_route -end_incremental -allow_congestion
    set touched [dict create]
    foreach name $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    # The incremental global route has already taken the wire of the nets that it routed again.
    set destroyed [ntm_destroy_wires [dict values $touched]]
    utl::info FLW 120 "[llength $changed] changed cells: [dict size $touched] nets to route again ($destroyed wires destroyed here)"
    # A pin without an access point stops the router (DRT-1231): the wire of every signal net on that
    # pin's cell goes too, and the router runs again, up to max_retries times; then every wire goes.
    set max_retries 8
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {ntm_trim_route_once} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin] || $attempt >= $max_retries} {
            utl::warn FLW 121 "the router stopped ($message); every net is routed again"
            incr destroyed [ntm_destroy_wires [$block getNets]]
            ntm_trim_route_once
            break
        }
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            utl::error FLW 122 "no cell for the pin $pin that the router could not reach"
        }
        # Signal nets only: a clock net's new route would move the arrival at its registers.
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        set count [ntm_destroy_wires $nets]
        incr destroyed $count
        utl::warn FLW 121 "the router found no access point on $pin; the wire of $count nets on [$inst getName] goes, and the router runs again"
    }
    if {![design_is_routed]} {
        utl::error FLW 51 "the trim stage left unrouted nets"
    }
    check_antennas -report_file $build_dir/reports/trim_antennas.rpt
    return $destroyed
}
