# bse die size from the netlist

source $::env(LAYOUT_SETTINGS)
set_thread_count $thread_count
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design bse

# Add up cells as they are first placed
# Each DFFHQNx1 counts as the SDFHx1 that replaces it after the floorplan.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQNx1_* [$master getName]]} {
        regsub {^DFFHQNx1_} [$master getName] SDFHx1_ scan_name
        set master [$db findMaster $scan_name]
        incr swapped
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Estimate the taps
# Two end caps close each row and a tap stands every two distances along it, offset in alternate rows.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
proc tap_count {width height} {
    global core_margin row_height tap_distance
    set rows [expr {int(($height - 2 * $core_margin) / $row_height)}]
    set per_row [expr {ceil(($width - 2 * $core_margin) / (2.0 * $tap_distance)) + 2}]
    return [expr {int($rows * $per_row)}]
}

# Solve for the width at the target utilization
# (W - 2m)(aW - 2m) u = cells + taps + macros, iterated since the taps follow the size.
set width 100.0
for {set step 0} {$step < 20} {incr step} {
    set used [expr {$cell_area + $macro_area + [tap_count $width [expr {$aspect_ratio * $width}]] * $tap_area}]
    set m $core_margin
    set a $aspect_ratio
    set quadratic_a [expr {$a * $target_utilization}]
    set quadratic_b [expr {-2.0 * $m * (1 + $a) * $target_utilization}]
    set quadratic_c [expr {4.0 * $m * $m * $target_utilization - $used}]
    set width [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $quadratic_a * $quadratic_c)) / (2 * $quadratic_a)}]
}

# Round to the placement grid
# The width is a whole number of four sites and the height a whole number of row pairs.
set width_step [expr {4 * $site_width}]
set height_step [expr {2 * $row_height}]
set die_w [expr {round($width / $width_step) * $width_step}]
set die_h [expr {round($aspect_ratio * $die_w / $height_step) * $height_step}]
set core_area [expr {($die_w - 2 * $core_margin) * ($die_h - 2 * $core_margin)}]
set taps [tap_count $die_w $die_h]
set used [expr {$cell_area + $macro_area + $taps * $tap_area}]

# Report
puts [format "die_size: %d DFFHQNx1 counted as SDFHx1" $swapped]
puts [format "die_size: standard cells %.1f um2, macros %.1f um2, about %d taps %.1f um2" \
    $cell_area $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "die_size: die %.3f x %.3f um (height/width %.3f), core %.1f um2" \
    $die_w $die_h [expr {$die_h / $die_w}] $core_area]
puts [format "die_size: starting utilization %.2f%%" [expr {100.0 * $used / $core_area}]]
puts [format "die_size: set die_width %.3f" $die_w]
puts [format "die_size: set die_height %.3f" $die_h]
