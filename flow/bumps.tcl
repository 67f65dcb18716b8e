# bse supply bump feed points

# List the feed points of one rail's bumps on its M9 straps
# Returns {x y} pairs in um; a bump whose pad leaves the die or meets no strap of its net gives none.
proc bump_feed_points {net_name} {
    global bump_pitch bump_pad bump_point_step bump_origin_vdd bump_origin_vss
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    lassign [expr {$net_name eq "VDD" ? $bump_origin_vdd : $bump_origin_vss}] origin_x origin_y
    set half [expr {$bump_pad / 2}]
    set points {}
    for {set x $origin_x} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $origin_y} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap left bottom right top
                set centre [expr {($left + $right) / 2}]
                if {$centre < $x - $half || $centre > $x + $half} continue
                for {set point [expr {$y - $half + $bump_point_step / 2}]} {$point < $y + $half} \
                        {set point [expr {$point + $bump_point_step}]} {
                    if {$point >= $bottom && $point <= $top} {
                        lappend points [list [format %.3f $centre] [format %.3f $point]]
                    }
                }
            }
        }
    }
    return $points
}
