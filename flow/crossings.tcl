# bse placement limits where the query pairs' data crosses

# Each query stack holds one bank of both pairs (a0 over b0, b1 over a1). The two banks share every
# write-data bit, and their read ports face each other across the stack's inner edge, so each of the
# 256 write-data nets runs about 50 um from one bank's write port to the other's, and each read-data
# pair nests across that edge. All of them cross the inner edge's height within a few um of the SRAMs'
# pin face, where the read multiplexers and the key input buffers also sit. Cells at the placer's full
# density there leave too few vertical tracks on M3, M5 and M7 for those crossings.
# A partial blockage in front of each inner edge, as high as both read ports, caps the cell density
# there, so that the multiplexers spread and the crossings keep their tracks.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Height span of the read-data pins of one SRAM, in microns
proc read_port_span {inst} {
    global dbu
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {![string match {rd_out*} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set bottom [expr {[$box yMin] / double($dbu)}]
        set top [expr {[$box yMax] / double($dbu)}]
        if {$low eq "" || $bottom < $low} { set low $bottom }
        if {$high eq "" || $top > $high} { set high $top }
    }
    if {$low eq ""} {
        error "[$inst getName] has no read-data pin"
    }
    return [list $low $high]
}

set query_srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_qbuf\.u_sram_([ab][01])\W} "[$inst getName] " -> role]} {
        dict set query_srams $role $inst
    }
}
if {[dict size $query_srams] != 4} {
    error "found [dict size $query_srams] query SRAMs, expected 4"
}

# One window for each stack: the two banks whose data nets are shared
foreach {upper lower} {a0 b0 b1 a1} {
    set upper_inst [dict get $query_srams $upper]
    set lower_inst [dict get $query_srams $lower]
    lassign [read_port_span $upper_inst] upper_low upper_high
    lassign [read_port_span $lower_inst] lower_low lower_high
    set inner_edge [expr {([[$upper_inst getBBox] yMin] + [[$lower_inst getBBox] yMax]) / 2.0 / $dbu}]
    if {$upper_low < $inner_edge || $lower_high > $inner_edge} {
        error "the read ports of $upper and $lower do not face the stack's inner edge"
    }
    set pin_face [expr {max([[$upper_inst getBBox] xMax], [[$lower_inst getBBox] xMax]) / double($dbu)}]

    # Start the window right of the end caps that begin the rows beside the stack, since fixed cells may not
    # lie under a partial blockage
    set left $pin_face
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] / double($dbu)}]
        set x_max [expr {[$box xMax] / double($dbu)}]
        if {$x_min < $pin_face || $x_min > $pin_face + $crossing_window_width} continue
        if {[$box yMax] / double($dbu) <= $lower_low || [$box yMin] / double($dbu) >= $upper_high} continue
        set left [expr {max($left, $x_max)}]
    }
    set window [list $left $lower_low [expr {$pin_face + $crossing_window_width}] $upper_high]
    create_blockage -region $window -max_density $crossing_max_density
    puts [format "crossings: %s/%s window (%.3f, %.3f) to (%.3f, %.3f), pin face %.3f, inner edge %.3f, density at most %d%%" \
        $upper $lower {*}$window $pin_face $inner_edge $crossing_max_density]
}
