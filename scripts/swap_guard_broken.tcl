# The swap stage's guard (ntm_check_flavour_swaps in flow/vt_swap.tcl) must pass the database as
# read and stop on each kind of edit that it forbids. On a routed database read into memory (NTM_ODB;
# nothing is written), after a snapshot, one edit at a time: a buffer takes a larger drive, a buffer
# moves by one site, a cell is added, and a net loses its wire. Each must raise its own error; the
# check passes only if all four do.
source flow/vt_swap.tcl
read_db $::env(NTM_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc expect_guard {block snapshot code what} {
    if {[catch {ntm_check_flavour_swaps $block $snapshot} message]} {
        if {[string match "*FLW-$code*" $message]} {
            puts "guard stopped on $what: $message"
            return 1
        }
        puts "guard stopped on $what with another error: $message"
        return 0
    }
    puts "guard passed $what"
    return 0
}

set buffer ""
foreach inst [$block getInsts] {
    if {[regexp {^BUFx4f_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        set buffer $inst
        break
    }
}
if {$buffer eq ""} {
    puts "FAIL swap_guard_broken: no BUFx4f cell to edit"
    exit 1
}
set snapshot [ntm_layout_snapshot $block]
if {[catch {ntm_check_flavour_swaps $block $snapshot} message]} {
    puts "FAIL swap_guard_broken: the guard stopped on the unedited database: $message"
    exit 1
}
set fired 0

# A larger drive of the same flavour.
set master [$buffer getMaster]
$buffer swapMaster [$db findMaster BUFx6f_ASAP7_75t_$flavour]
incr fired [expect_guard $block $snapshot 0135 "[$buffer getName] resized"]
$buffer swapMaster $master

# One site to the right.
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 54}] $y
incr fired [expect_guard $block $snapshot 0138 "[$buffer getName] moved"]
$buffer setLocation $x $y

# A new cell.
set added [odb::dbInst_create $block $master swap_guard_added]
incr fired [expect_guard $block $snapshot 0136 "an added cell"]
odb::dbInst_destroy $added

# A net without its wire.
set net [[$buffer findITerm Y] getNet]
odb::dbWire_destroy [$net getWire]
incr fired [expect_guard $block $snapshot 0137 "[$net getName] without its wire"]

if {$fired == 4} {
    puts "PASS swap_guard_broken: the guard stopped on each of 4 forbidden edits"
    exit 0
}
puts "FAIL swap_guard_broken: the guard stopped on $fired of 4 forbidden edits"
exit 1
