# bse ring domain region at the south edge
#
# The floorplan puts the ring domain's logic at the south edge, by the ring and scan pins (implementation
# plan, section "First floorplan"). Left to itself, the placer draws the ring's registers towards their loads
# in the core, 80 to 150 um up the die, and scan_en, which enters at the south edge and must reach the ring's
# scan flops and clock gates within the core port budget, then runs through eight buffers to reach them (-30 ps
# at SS after the tree). An inclusive region keeps the ring domain's registers and clock gates in a box
# centred on the ring pins' stretch of the south edge; other cells may be placed in it too. The ring's
# crossings into the core are bounded by one core period, which a path across the die meets with room.
#
# The ring domain is found by query: every register and clock gate that the ring_clk port reaches through
# the clock network (clock gates and buffers), before the tree is built.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Walk the ring clock's network from its port
set ring_cells {}
set nets [list [[$block findBTerm ring_clk] getNet]]
set seen {}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen [$net getName]] >= 0} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            error "ring_region: the ring clock reaches macro [$inst getName]"
        }
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
            lappend ring_cells $inst
        }
        # Follow clock gates and buffers to the registers behind them
        if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set ring_cells [lsort -unique $ring_cells]
if {[llength $ring_cells] == 0} {
    error "ring_region: the ring clock reaches no register"
}
set cell_area 0.0
foreach inst $ring_cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the box: centred on the ring pins, on the core's bottom rows, at the set share of the ring cells' area
set ring_pins {}
foreach port {ring_clk ring_rst_n ring_shift ring_update ring_in ring_out scan_ring_in scan_ring_out scan_en} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    lappend ring_pins [expr {$x / double($dbu)}]
}
set centre [expr {([tcl::mathfunc::min {*}$ring_pins] + [tcl::mathfunc::max {*}$ring_pins]) / 2.0}]
set core [$block getCoreArea]
set bottom [expr {[$core yMin] / double($dbu)}]
set height [expr {ceil($cell_area / $ring_region_density / $ring_region_width / $row_height) * $row_height}]
set left [expr {round(($centre - $ring_region_width / 2.0) / $site_width) * $site_width}]
set right [expr {$left + round($ring_region_width / $site_width) * $site_width}]
set top [expr {$bottom + $height}]

set region [odb::dbRegion_create $block ring_domain]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region ring_domain]
foreach inst $ring_cells {
    $group addInst $inst
}
puts [format "ring_region: %d ring-domain registers and clock gates, %.1f um2, in (%.3f %.3f) (%.3f %.3f), %.1f um2 (%.0f%%)" \
    [llength $ring_cells] $cell_area $left $bottom $right $top [expr {($right - $left) * $height}] \
    [expr {100.0 * $cell_area / (($right - $left) * $height)}]]
