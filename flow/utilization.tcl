# bse utilization and cell counts

# Report utilization, cells by kind and cells by threshold voltage
# Utilization counts standard cells, taps and macros over the core. The threshold voltage share counts
# standard cells without taps, fill and decap.
proc report_block_usage {stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    set macro_area 0.0
    set cells 0
    set kinds [dict create]
    set vts [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set used [expr {$used + $area}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set name [$master getName]
        if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-zA-Z]*)?_ASAP7_75t_(L|R|SL)$} $name -> kind drive vt]} {
            error "$stage: unexpected cell $name"
        }
        dict incr kinds $kind
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $kind]} continue
        incr cells
        dict incr vts $vt
    }
    puts [format "%s: core %.1f um2, macros %.1f um2, utilization %.2f%%" $stage $core_area $macro_area \
        [expr {100.0 * $used / $core_area}]]
    puts [format "%s: %d standard cells, LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $stage $cells \
        [dict get $vts L] [dict get $vts R] [dict get $vts SL] [expr {100.0 * [dict get $vts SL] / max(1, $cells)}]]
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
        puts [format "%s: kind %-12s %6d" $stage $kind $count]
    }
}
