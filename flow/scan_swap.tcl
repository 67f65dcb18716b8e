# bse scan flop swap

# Swap every DFFHQNx1 for the SDFHx1 of its threshold voltage
# SDFHx1 adds SI and SE to the pins of DFFHQNx1 and keeps QN. SE joins scan_en at once; SI stays open until
# the chains are stitched after a first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} continue
    if {![string match DFF* $master_name]} continue
    if {![regsub {^DFFHQNx1_} $master_name SDFHx1_ scan_name]} {
        error "flop [$inst getName] is $master_name, which has no scan twin"
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFHx1"
