source flow/setup.tcl
load_stage pdn
set block [ord::get_db_block]

# SCAN FLOPS
# The kit offers no scan replacement and odb swaps only between masters with the same pins, so every
# plain flop is rebuilt as the scan flop of its own drive and Vt (DFFHQNx1 as SDFHx1 and so on),
# under its own name. SE joins scan_en. SI joins the flop's own D net, which keeps the function
# whatever scan_en does until the chains are stitched by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$inst findITerm D] getNet]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
utl::info FLW 3 "$swapped flops rebuilt as scan flops"

# Every storage cell must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        utl::warn FLW 4 "[$inst getName] ($master) is left without scan"
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 5 "$plain storage cells are left without scan"
}

global_connect
write_db $build_dir/scan.odb
