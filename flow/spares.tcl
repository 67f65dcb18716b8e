# bse spare cells
#
# Groups of spare gates, one spare scan flop and two tie cells stand at fixed places over the core, so that a
# logic or timing fix can later be made in the metal and via layers alone. The specification gives the plan
# (section "Spare cells"); this script builds it on the floorplan, after the SRAMs, taps and blockages and
# before any placement, so that the placer treats the groups as fixed cells and the scan stitcher chains
# the spare flops like every other flop.
#
# A group stands in two adjacent rows, 50 sites (2.70 um) wide. Its centres follow a square grid of
# spare_pitch over the core. With Manhattan distance, every point of a square grid's cell lies within one
# pitch of at least two grid points, so every placed cell has two groups within the bar, and the bar still
# holds after an ECO has taken any one group. Grid points that fall on an SRAM, its halo, a blockage or a
# tap move to the nearest free place; a check over the rows then adds groups wherever a row site has fewer
# than two groups within the bar, less a margin for the sample step.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Group contents, by row: role, master, and the tie net of its inputs (hi or lo)
# The lower row holds the flop, the exclusive-or, the buffer and the two ties; the upper row the simple
# gates. Both rows are 50 sites wide.
set spare_lower_row {
    {flop_0  SDFHx1_ASAP7_75t_R  lo}
    {xor2_0  XOR2x1_ASAP7_75t_R  hi}
    {buf_0   BUFx4_ASAP7_75t_R   hi}
    {tiehi   TIEHIx1_ASAP7_75t_R {}}
    {tielo   TIELOx1_ASAP7_75t_R {}}
}
set spare_upper_row {
    {nand2_0 NAND2x1_ASAP7_75t_R lo}
    {nand2_1 NAND2x1_ASAP7_75t_R lo}
    {nor2_0  NOR2x1_ASAP7_75t_R  hi}
    {nor2_1  NOR2x1_ASAP7_75t_R  hi}
    {inv_0   INVx1_ASAP7_75t_R   hi}
    {inv_1   INVx1_ASAP7_75t_R   hi}
    {aoi22_0 AOI22x1_ASAP7_75t_R lo}
    {aoi22_1 AOI22x1_ASAP7_75t_R lo}
}

proc row_width {cells} {
    global db
    set width 0
    foreach cell $cells {
        set master [$db findMaster [lindex $cell 1]]
        if {$master eq "NULL"} {
            error "spares: no master [lindex $cell 1]"
        }
        incr width [$master getWidth]
    }
    return $width
}
set group_width [expr {max([row_width $spare_lower_row], [row_width $spare_upper_row])}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]

# Rows, by their bottom edge: segments and orientation
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Places no group may take: SRAMs grown by their halo, and every blockage (the capped-density windows too)
set halo_dbu [expr {round($macro_halo * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sites taken in each row: taps, end caps and groups already placed
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# A group at (x, y), its lower-left corner on a row edge, fits if both rows run under it, no cell is in the way
# and it stays out of every keep-out box
proc group_fits {x y} {
    global rows taken keep_out group_width row_height_dbu
    set right [expr {$x + $group_width}]
    set top [expr {$y + 2 * $row_height_dbu}]
    foreach row_y [list $y [expr {$y + $row_height_dbu}]] {
        if {![dict exists $rows $row_y]} {
            return 0
        }
        set inside 0
        foreach segment [dict get $rows $row_y] {
            if {[lindex $segment 0] <= $x && $right <= [lindex $segment 1]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
                if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
                    return 0
                }
            }
        }
    }
    foreach box $keep_out {
        lassign $box left bottom box_right box_top
        if {$left < $right && $x < $box_right && $bottom < $top && $y < $box_top} {
            return 0
        }
    }
    return 1
}

# The free place nearest a target centre, within a search distance (Manhattan, dbu); empty if none
proc nearest_place {target_x target_y search} {
    global rows group_width row_height_dbu site_dbu
    set best {}
    set best_distance [expr {$search + 1}]
    foreach row_y [lsort -integer [dict keys $rows]] {
        set centre_y [expr {$row_y + $row_height_dbu}]
        set dy [expr {abs($centre_y - $target_y)}]
        if {$dy >= $best_distance} continue
        foreach segment [dict get $rows $row_y] {
            set origin [lindex $segment 0]
            # The site-aligned position whose centre is nearest the target, then outward on both sides
            set x0 [expr {$origin + round(($target_x - $group_width / 2.0 - $origin) / double($site_dbu)) * $site_dbu}]
            set steps [expr {($best_distance - $dy) / $site_dbu + 1}]
            foreach direction {1 -1} {
                for {set step 0} {$step <= $steps} {incr step} {
                    set x [expr {$x0 + $direction * $step * $site_dbu}]
                    set dx [expr {abs($x + $group_width / 2 - $target_x)}]
                    if {$dx + $dy >= $best_distance} break
                    if {[group_fits $x $row_y]} {
                        set best [list $x $row_y]
                        set best_distance [expr {$dx + $dy}]
                        break
                    }
                }
            }
        }
    }
    return $best
}

# Place one group: its cells, its tie nets and their connections
set scan_enable [$block findNet scan_en]
set core_clock [[$block findBTerm clk] getNet]
if {$scan_enable eq "NULL" || $core_clock eq "NULL"} {
    error "spares: no scan_en or clk net"
}
set groups {}
proc place_group {x y} {
    global block db groups taken rows spare_lower_row spare_upper_row row_height_dbu group_width scan_enable core_clock
    set number [expr {[llength $groups] + 1}]
    set prefix [format "spare_g%03d" $number]
    set ties [dict create]
    foreach level {hi lo} {
        dict set ties $level [odb::dbNet_create $block "${prefix}_$level"]
    }
    set members {}
    foreach {row_y cells} [list $y $spare_lower_row [expr {$y + $row_height_dbu}] $spare_upper_row] {
        set orient ""
        foreach segment [dict get $rows $row_y] {
            if {[lindex $segment 0] <= $x && $x + $group_width <= [lindex $segment 1]} {
                set orient [lindex $segment 2]
            }
        }
        set cell_x $x
        foreach cell $cells {
            lassign $cell role master_name tie
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "${prefix}_$role"]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set width [$master getWidth]
            dict lappend taken $row_y [list $cell_x [expr {$cell_x + $width}]]
            set cell_x [expr {$cell_x + $width}]
            lappend members [list [expr {$cell_x - $width / 2}] [expr {$row_y + $row_height_dbu / 2}]]
            if {$role eq "tiehi"} {
                [$inst findITerm H] connect [dict get $ties hi]
                $inst setDoNotTouch 1
            } elseif {$role eq "tielo"} {
                [$inst findITerm L] connect [dict get $ties lo]
                $inst setDoNotTouch 1
            } elseif {$role eq "flop_0"} {
                # The flop stays free of dont_touch, which would stop the tree builder; the stitcher gives it SI and QN.
                [$inst findITerm CLK] connect $core_clock
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect [dict get $ties $tie]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $ties $tie]
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    # Repair may neither buffer nor split the tie nets
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
    lappend groups [list $prefix $members]
}

# Distance from a point to a group's farthest member, by the four corner terms of the Manhattan distance
proc group_reach {members} {
    set terms {}
    foreach signs {{1 1} {1 -1} {-1 1} {-1 -1}} {
        lassign $signs sx sy
        set most ""
        foreach member $members {
            set value [expr {-$sx * [lindex $member 0] - $sy * [lindex $member 1]}]
            if {$most eq "" || $value > $most} {
                set most $value
            }
        }
        lappend terms $most
    }
    return $terms
}
proc farthest_member {x y terms} {
    lassign $terms pp pm mp mm
    return [expr {max($x + $y + $pp, $x - $y + $pm, -$x + $y + $mp, -$x - $y + $mm)}]
}

# Place the grid
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set search [expr {round($spare_search * $dbu)}]
set grid_points 0
set moved 0
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        incr grid_points
        set target_x [expr {$first_x + $column * $pitch}]
        set target_y [expr {$first_y + $row * $pitch}]
        set place [nearest_place $target_x $target_y $search]
        if {$place eq ""} {
            incr dropped
            continue
        }
        lassign $place x y
        if {abs($x + $group_width / 2 - $target_x) + abs($y + $row_height_dbu - $target_y) > $site_dbu + $row_height_dbu} {
            incr moved
        }
        place_group $x $y
    }
}
set from_grid [llength $groups]
puts "spares: grid of $columns x $grid_rows points at $spare_pitch um, $from_grid groups, $moved moved off a blocked\
    point, $dropped points without a free place within $spare_search um"

# Sample the row sites and count the groups within the planned bar of each
# Samples stand every spare_sample_rows rows and every spare_sample_step um; the planned bar is the
# specification's, less the largest distance from any site to its nearest sample.
set step [expr {round($spare_sample_step * $dbu)}]
set plan_bar [expr {round(($spare_bar - $spare_sample_step / 2.0 - $spare_sample_rows / 2.0 * $row_height) * $dbu)}]
set samples {}
set row_index 0
foreach row_y [lsort -integer [dict keys $rows]] {
    if {$row_index % $spare_sample_rows == 0} {
        foreach segment [dict get $rows $row_y] {
            for {set x [expr {[lindex $segment 0] + $step / 2}]} {$x < [lindex $segment 1]} {incr x $step} {
                lappend samples [list $x [expr {$row_y + $row_height_dbu / 2}]]
            }
        }
    }
    incr row_index
}
set reaches {}
foreach group $groups {
    lappend reaches [group_reach [lindex $group 1]]
}
proc groups_within {sample} {
    global reaches plan_bar
    lassign $sample x y
    set count 0
    foreach terms $reaches {
        if {[farthest_member $x $y $terms] <= $plan_bar} {
            incr count
            if {$count >= 2} break
        }
    }
    return $count
}

# Add a group at each sample with fewer than two groups within the bar, until none is left
set added 0
set short {}
foreach sample $samples {
    if {[groups_within $sample] < 2} {
        lappend short $sample
    }
}
while {[llength $short] > 0} {
    set sample [lindex $short 0]
    set place [nearest_place {*}$sample $search]
    if {$place eq ""} {
        error "spares: no free place within $spare_search um of the site at ([lindex $sample 0], [lindex $sample 1]) dbu"
    }
    place_group {*}$place
    lappend reaches [group_reach [lindex $groups end 1]]
    incr added
    set still {}
    foreach sample $short {
        if {[groups_within $sample] < 2} {
            lappend still $sample
        }
    }
    set short $still
}

# Report the plan
set cells 0
foreach group $groups {
    incr cells [llength [lindex $group 1]]
}
puts "spares: $added groups added where a site had fewer than two groups within [expr {$plan_bar / double($dbu)}] um"
puts "spares: [llength $groups] groups of [expr {$cells / [llength $groups]}] cells, $cells cells, [llength $samples]\
    sites sampled"
