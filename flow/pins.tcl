# bse pin placement

# Find the SRAM columns
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set macro_boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_sram_([abes][01])\W} "[$inst getName] " -> role]} {
        set box [$inst getBBox]
        dict set macro_boxes $role [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
proc box_edge {role index} {
    global macro_boxes
    return [lindex [dict get $macro_boxes $role] $index]
}

# Spread a list of ports along an edge
# The first port goes nearest the start of the stretch; pins are forced onto the die edge and a free track.
proc spread_pins {ports layer edge start end} {
    global die_right die_top
    set count [llength $ports]
    set step [expr {($end - $start) / double($count)}]
    set position [expr {$start + $step / 2}]
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_right $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc bus {name first last} {
    set ports {}
    set step [expr {$first <= $last ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

# Place the key bits in front of the query SRAMs
# key_data[255:0] feeds the north lanes and key_data[511:256] the south lanes, bit 0 at the top. The SRAMs
# block M1 to M4 behind these pins, so they take M6.
set north_top [box_edge a0 3]
set north_bottom [box_edge b0 1]
set south_top [box_edge b1 3]
set south_bottom [box_edge a1 1]
spread_pins [bus key_data 0 255] $pin_layer_behind_macro west $north_top $north_bottom
spread_pins [bus key_data 256 511] $pin_layer_behind_macro west $south_top $south_bottom

# Place clock, reset and the query port in the middle gap
# The clock and reset sit at mid-height, the handshakes beside them, and the query bits around them on M4.
set gap_top [expr {$north_bottom - 1.0}]
set gap_bottom [expr {$south_top + 1.0}]
set middle [expr {($gap_top + $gap_bottom) / 2}]
set query_bits [bus qry_data 0 127]
spread_pins [lrange $query_bits 0 63] $pin_layer_open west $gap_top [expr {$middle + 2.0}]
spread_pins {key_valid key_ready clk rst_n qry_valid qry_ready} $pin_layer_behind_macro west \
    [expr {$middle + 2.0}] [expr {$middle - 2.0}]
spread_pins [lrange $query_bits 64 127] $pin_layer_open west [expr {$middle - 2.0}] $gap_bottom

# Place the index port on the east edge between the sorter SRAMs
set index_top [expr {[box_edge s0 1] - 1.0}]
set index_bottom [expr {[box_edge s1 3] + 1.0}]
spread_pins [concat idx_valid idx_ready [bus idx_data 47 0]] $pin_layer_open east $index_top $index_bottom

# Place the ring and scan pins on the south edge
# Chain i runs in the i-th pair of strips from the west, so its pins go in that order along the edge. The
# ring port and scan_en sit in a short stretch between the query and estimate SRAMs, after the pins of the
# chains that the settings put west of them, so that every outline has the same pin order.
set scan_left [expr {[box_edge a1 2] + 2.0}]
set scan_right [expr {[box_edge s1 0] - 2.0}]
set ring_centre [expr {([box_edge a1 2] + [box_edge e1 0]) / 2}]
set ring_left [expr {$ring_centre - 3.0}]
set ring_right [expr {$ring_centre + 3.0}]
set scan_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_count [expr {2 * $scan_chains_west_of_ring}]
spread_pins [lrange $scan_ports 0 [expr {$west_count - 1}]] $pin_layer_vertical south $scan_left $ring_left
spread_pins {ring_clk ring_rst_n ring_shift ring_update ring_in ring_out scan_ring_in scan_ring_out scan_en} \
    $pin_layer_vertical south $ring_left $ring_right
spread_pins [lrange $scan_ports $west_count end] $pin_layer_vertical south $ring_right $scan_right
