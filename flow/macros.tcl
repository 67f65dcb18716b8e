# bse macro placement

# Find the SRAMs
# The query SRAMs are fakeram7_64x256 and the estimate and sorter SRAMs fakeram_256x128; the instance path
# names the role (u_sram_a0 to u_sram_s1).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_sram_([abes][01])\W} "[$inst getName] " -> role]} {
        error "macro [$inst getName] ($master) has no known role"
    }
    set expected [expr {[string match {[ab]*} $role] ? "fakeram7_64x256" : "fakeram_256x128"}]
    if {$master ne $expected} {
        error "macro [$inst getName] is $master, expected $expected"
    }
    dict set srams $role $inst
}
if {[dict size $srams] != 8} {
    error "found [dict size $srams] SRAMs, expected 8: [dict keys $srams]"
}

# Take the core edges
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place one SRAM and fix it
# place_macro puts the macro on the placement grid with its M4 pins on tracks, moving it up by less than
# one M4 pitch. A macro on the top edge is asked for one pitch lower, and every macro must end within the core.
set nudge 0.024
set top_nudge 0.047
proc place_sram {role x y orientation} {
    global srams dbu core_left core_bottom core_right core_top
    set inst [dict get $srams $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lassign $edges left bottom right top
    if {$left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 || $right > $core_right + 1e-6 || $top > $core_top + 1e-6} {
        error "SRAM $role at $edges leaves the core"
    }
    return $edges
}

# Place the query SRAMs on the west edge, pins facing east
# From the top: QA0, QB0, middle gap, QB1, QA1. Each half's two SRAMs abut and turn their read ports
# towards each other, so that both banks of a lane's bits meet at the same height.
lassign [macro_size [dict get $srams a0]] query_width query_height
set a0 [place_sram a0 $core_left [expr {$core_top - $query_height - $top_nudge}] MY]
set b0 [place_sram b0 $core_left [expr {[lindex $a0 1] - $query_height - $stack_gap}] R180]
set a1 [place_sram a1 $core_left [expr {$core_bottom + $nudge}] R180]
set b1 [place_sram b1 $core_left [expr {[lindex $a1 3] + $stack_gap}] MY]

# Place the estimate SRAMs in a column, pins facing east
# E0 sits at the top and E1 at the bottom, with their read ports towards the central gap.
lassign [macro_size [dict get $srams e0]] column_width column_height
set estimate_left [expr {$core_left + $estimate_column_x * ($core_right - $core_left) - $column_width / 2}]
place_sram e0 $estimate_left [expr {$core_top - $column_height - $top_nudge}] MY
place_sram e1 $estimate_left [expr {$core_bottom + $nudge}] R180

# Place the sorter SRAMs on the east edge, pins facing west
set sorter_left [expr {$core_right - $column_width}]
place_sram s0 $sorter_left [expr {$core_top - $column_height - $top_nudge}] R0
place_sram s1 $sorter_left [expr {$core_bottom + $nudge}] MX

# Report the macros
foreach role [lsort [dict keys $srams]] {
    set inst [dict get $srams $role]
    set box [$inst getBBox]
    puts [format "macro %s %s at (%.3f, %.3f) to (%.3f, %.3f) %s" $role [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
