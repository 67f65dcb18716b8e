# bse leakage recovery on the routed design

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)
set start_time [clock seconds]

# Setup floor at SS in ps, at the period that the layout is built for
# The release asks for +15 ps at SS. On base-2 this stage's timing read within 1 ps of the sign-off (setup at SS
# +22.0 against +22.7 ps, hold at FF +10.6 against +10.4 ps), and the finishing stage still repairs hold after
# it, so the floor keeps 5 ps above the target. A layout's settings may set their own.
if {![info exists leakage_setup_floor]} {
    set leakage_setup_floor 20
}

# Setup margin in ps on the paths into SRAM inputs, on top of the floor
# The sign-off's extraction reads some long nets into SRAM pins slower than this stage's: on u60-2 the sorter
# SRAM s0's wd_in[1] read +6.4 ps at the sign-off (signoff-18) and +31.0 ps here, 24.8 ps apart, while register
# paths read 6.3 ps better at the sign-off at the median of the 3,110 endpoints within 80 ps. The paths into
# SRAM pins end on long wires, often behind weak drivers, and a swap on them costs the most delay for the
# least leakage. A layout's settings may set the margin; base-3 was built without one (0).
if {![info exists leakage_sram_setup_margin]} {
    set leakage_sram_setup_margin 0
}

# Read the routed design with both modes at both corners
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/6_hold.odb
set_mode func
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty [corner_library_files $corner]
}
set_mode func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set scenes {}
foreach corner $timing_corners {
    lappend scenes $corner shift_$corner
}

# Time on extracted wires, with the SRAM inputs' own hold margin in both modes
# The margin is a constraint of each mode. With it, a hold slack read at an SRAM input counts against the
# general margin alone: 6 ps read there is 16 ps of hold.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on_wires 1
foreach mode {shift func} {
    set_mode $mode
    set_path_margin -hold -to [sram_input_pins] $sram_hold_margin
    if {$leakage_sram_setup_margin > 0} {
        set_path_margin -setup -to [sram_input_pins] $leakage_sram_setup_margin
    }
}
puts [format "leakage: setup floor %d ps, SRAM input setup margin %d ps" $leakage_setup_floor $leakage_sram_setup_margin]

# Report setup and hold of both modes at both corners
proc report_mode_slack {stage} {
    global timing_corners
    foreach corner $timing_corners {
        foreach {mode scene} [list func $corner shift shift_$corner] {
            puts [format "leakage: %s %s %s setup wns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $mode $corner \
                [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
                [total_negative_slack -min -scene $scene]]
        }
    }
}

# Report the limits on slew, load and fanout
proc report_limits {stage} {
    puts [format "leakage: %s slew slack %.1f ps, load slack %.2f fF, violations: slew %d, load %d, fanout %d" $stage \
        [sta::max_slew_check_slack] [sta::max_capacitance_check_slack] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Report the standard cells by threshold, their leakage at SS and the power at SS
# The share counts standard cells without taps, fill and decap, as the utilization report does. No activity is
# read here, so internal and switching power rest on the tool's default activity; leakage does not depend on it.
proc report_power_by_threshold {stage} {
    set scene [sta::find_scene SS]
    set counts [dict create L 0 R 0 SL 0]
    set leakage [dict create L 0.0 R 0.0 SL 0.0]
    set macro_leakage 0.0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        set watts [lindex [sta::instance_power $inst $scene] 2]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            if {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
                error "leakage: unexpected cell $master"
            }
            set macro_leakage [expr {$macro_leakage + $watts}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict incr counts $vt
        dict set leakage $vt [expr {[dict get $leakage $vt] + $watts}]
    }
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set total [expr {[dict get $leakage L] + [dict get $leakage R] + [dict get $leakage SL]}]
    puts [format "leakage: %s %d standard cells, LVT %d, RVT %d, SLVT %d (%.2f%% SLVT)" $stage $cells \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
    puts [format "leakage: %s leakage at SS of standard cells %.1f uW: SLVT %.1f, LVT %.1f, RVT %.1f uW;\
        SRAMs %.1f uW" $stage [expr {1e6 * $total}] [expr {1e6 * [dict get $leakage SL]}] \
        [expr {1e6 * [dict get $leakage L]}] [expr {1e6 * [dict get $leakage R]}] [expr {1e6 * $macro_leakage}]]
    lassign [sta::design_power $scene] internal switching leaking all
    puts [format "leakage: %s power at SS %.2f mW: internal %.2f, switching %.2f, leakage %.3f mW (default activity)" \
        $stage [expr {1e3 * $all}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leaking}]]
    return $total
}

report_mode_slack before
report_limits before
set leakage_before [report_power_by_threshold before]
report_power -scene SS

# Walk the clock networks
# From the clk and ring_clk ports through every cell that passes the clock on: buffers, inverters, clock gates
# and any other logic on the way. Registers and SRAMs end the walk. A register stays too, since its clock pin
# loads the tree.
set block [ord::get_db_block]
set kept [dict create]
set nets {}
foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
set walked [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $walked [$net getName]]} continue
    dict set walked [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set cell [sta::db_inst_to_sta $inst]
        if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
            dict set kept [$inst getName] "register"
            continue
        }
        dict set kept [$inst getName] "clock network"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# Keep clock gates, SRAM clock buffers, spares and dont_touch cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict set kept $name "clock gate"
    } elseif {[string match *_clock_buffer $name]} {
        dict set kept $name "SRAM clock buffer"
    } elseif {[string match spare_* $name]} {
        dict set kept $name "spare"
    } elseif {[$inst isDoNotTouch] && ![dict exists $kept $name]} {
        dict set kept $name "dont_touch"
    }
}

# Keep the cells on port nets
# The placement holds the net between a port and its own buffer. Any other cell on a port net stays too, since
# the port budgets are read at these cells.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $kept $name]} continue
        if {[$net isDoNotTouch]} {
            dict set kept $name "held port buffer"
        } else {
            dict set kept $name "port cell"
        }
    }
}
set kept_masters [dict create]
foreach name [dict keys $kept] {
    dict set kept_masters $name [[[$block findInst $name] getMaster] getName]
}

# Name a master's next higher threshold, if that cell has the same footprint and pins
set target_masters [dict create]
proc higher_threshold {master_name} {
    global target_masters
    if {[dict exists $target_masters $master_name]} {
        return [dict get $target_masters $master_name]
    }
    set target ""
    if {[regsub {_ASAP7_75t_SL$} $master_name _ASAP7_75t_L name] \
            || [regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_R name]} {
        set db [ord::get_db]
        set from [$db findMaster $master_name]
        set to [$db findMaster $name]
        if {$to ne "NULL" && [get_lib_cells -quiet */$name] ne "" && [$from getWidth] == [$to getWidth] \
                && [$from getHeight] == [$to getHeight]} {
            set from_pins [lsort [lmap mterm [$from getMTerms] {$mterm getName}]]
            set to_pins [lsort [lmap mterm [$to getMTerms] {$mterm getName}]]
            if {$from_pins eq $to_pins} {
                set target $name
            }
        }
    }
    dict set target_masters $master_name $target
    return $target
}

# List the candidates: the SLVT and LVT cells outside the kept set
# Each candidate holds its master, its target and its instance in the timer.
set candidates [dict create]
set kept_low [dict create]
set no_target 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master -> vt]} continue
    if {[dict exists $kept $name]} {
        dict incr kept_low "[dict get $kept $name] $vt"
        continue
    }
    set target [higher_threshold $master]
    if {$target eq ""} {
        incr no_target
        continue
    }
    dict set candidates $name [list $master $target [sta::db_inst_to_sta $inst]]
}
set kept_kinds {}
foreach reason {"clock network" "register" "clock gate" "SRAM clock buffer" "held port buffer" "port cell" "spare" \
        "dont_touch"} {
    set count [llength [dict keys [dict filter $kept value $reason]]]
    set low {}
    foreach {vt vt_name} {SL SLVT L LVT} {
        if {[dict exists $kept_low "$reason $vt"]} {
            lappend low "[dict get $kept_low "$reason $vt"] $vt_name"
        }
    }
    lappend kept_kinds [expr {[llength $low] > 0 ? "$reason $count ([join $low {, }])" : "$reason $count"}]
}
puts "leakage: kept [dict size $kept] cells: [join $kept_kinds {; }]"
puts "leakage: [dict size $candidates] candidates, $no_target SLVT or LVT cells without a higher threshold of the same\
    footprint and pins"

# Plant a fault for the guard below
# LEAKAGE_FAULT=clock adds a buffer of the clock tree to the candidates, and the stage must stop with an error
# before it changes any cell (seen on base-2). gate, sram, port, spare and dont_touch add a cell of the other
# kept kinds the same way.
if {[info exists ::env(LEAKAGE_FAULT)]} {
    set fault_kinds {clock "clock network" gate "clock gate" sram "SRAM clock buffer" port "held port buffer" \
        spare "spare" dont_touch "dont_touch"}
    if {![dict exists $fault_kinds $::env(LEAKAGE_FAULT)]} {
        error "leakage: LEAKAGE_FAULT is $::env(LEAKAGE_FAULT), not one of [dict keys $fault_kinds]"
    }
    set reason [dict get $fault_kinds $::env(LEAKAGE_FAULT)]
    set fault_cells {}
    foreach name [dict keys [dict filter $kept value $reason]] {
        if {$reason ne "clock network" || [string match BUF* [dict get $kept_masters $name]]} {
            lappend fault_cells $name
        }
    }
    if {[llength $fault_cells] == 0} {
        error "leakage: LEAKAGE_FAULT $::env(LEAKAGE_FAULT) finds no kept cell of that kind"
    }
    set name [lindex $fault_cells 0]
    set master [dict get $kept_masters $name]
    set target [higher_threshold $master]
    puts "leakage: fault $::env(LEAKAGE_FAULT): $name ($master, $reason) added to the candidates"
    dict set candidates $name [list $master [expr {$target eq "" ? $master : $target}] \
        [sta::db_inst_to_sta [$block findInst $name]]]
}

# Refuse any swap of a kept cell
proc check_swaps {names} {
    global kept
    foreach name $names {
        if {[dict exists $kept $name]} {
            error "leakage: refused to swap $name, a kept cell ([dict get $kept $name])"
        }
    }
}
check_swaps [dict keys $candidates]

# Read the worst setup and hold slack through a cell, over both modes and corners
proc cell_slack {name} {
    global candidates
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [lindex [dict get $candidates $name] 2]] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $hold} {
            set hold $value
        }
    }
    return [list $setup $hold]
}

# Set the bounds of the whole design
# Setup keeps the floor and hold the general margin in every mode and corner, or what the stage read where that
# is less. The limits on slew, load and fanout keep their count of violations.
set bounds [dict create]
foreach scene $scenes {
    dict set bounds $scene [list [expr {min($leakage_setup_floor, [worst_slack -max -scene $scene])}] \
        [expr {min($hold_margin, [worst_slack -min -scene $scene])}]]
}
proc limit_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}
set limit_counts [limit_violations]
proc broken_bound {} {
    global bounds limit_counts
    dict for {scene bound} $bounds {
        set setup [worst_slack -max -scene $scene]
        if {$setup < [lindex $bound 0]} {
            return [list setup $scene $setup]
        }
        set hold [worst_slack -min -scene $scene]
        if {$hold < [lindex $bound 1]} {
            return [list hold $scene $hold]
        }
    }
    foreach count [limit_violations] bound $limit_counts kind {slew load fanout} {
        if {$count > $bound} {
            return [list $kind violations $count]
        }
    }
    return {}
}

# Find the cells beside the paths that break a bound: those on the paths and those that share a net with them
# A swapped cell can slow a path that does not pass it, by the load of its input pin on a net of the path or by
# the slew that it gives to a side input of a cell on the path.
proc cells_beside_paths {kind scene} {
    global bounds
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set bound [lindex [dict get $bounds $scene] [expr {$kind eq "setup" ? 0 : 1}]]
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
            -slack_max [expr {$bound - 0.001}]] {
        foreach pin [[$path_end path] pins] {
            foreach net [get_nets -quiet -of_objects [get_cells -quiet -of_objects $pin]] {
                foreach cell [get_cells -quiet -of_objects $net] {
                    dict set names [[sta::sta_to_db_inst $cell] getName] 1
                }
            }
        }
    }
    return [dict keys $names]
}

# Swap and restore cells
proc swap_cells {names} {
    global candidates
    check_swaps $names
    foreach name $names {
        replace_cell [lindex [dict get $candidates $name] 2] [lindex [dict get $candidates $name] 1]
    }
}
proc restore_cells {names} {
    global candidates
    foreach name $names {
        replace_cell [lindex [dict get $candidates $name] 2] [lindex [dict get $candidates $name] 0]
    }
}

# List the candidates of one threshold not yet swapped or refused, with their slack, highest setup slack first
proc open_candidates {vt} {
    global candidates swapped refused
    set open {}
    dict for {name candidate} $candidates {
        if {![string match *_ASAP7_75t_$vt [lindex $candidate 0]]} continue
        if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
        lappend open [list $name {*}[cell_slack $name]]
    }
    return [lsort -real -decreasing -index 1 $open]
}

# Swap the candidates of one threshold in batches
# A batch takes the open candidates whose setup slack is above the floor by at least its guard band. After the
# batch is timed, each swapped cell below the floor, or below the margin in hold (or its own hold before, if
# that was less), is restored, the least setup slack first. The cells of one path share its slack, so each cell
# is read again before it is restored, and one that meets its bounds by then keeps its swap. A batch that still
# breaks a bound of the whole design, through a pin load off the swapped cells' paths, is taken back whole.
proc swap_in_batches {vt guard} {
    global leakage_setup_floor hold_margin swapped refused
    set phase_start [clock milliseconds]
    set batch {}
    set hold_bounds [dict create]
    foreach entry [open_candidates $vt] {
        lassign $entry name setup hold
        if {$setup < $leakage_setup_floor + $guard} break
        lappend batch $name
        dict set hold_bounds $name [expr {min($hold_margin, $hold)}]
    }
    swap_cells $batch
    set failing {}
    foreach name $batch {
        lassign [cell_slack $name] setup hold
        if {$setup < $leakage_setup_floor || $hold < [dict get $hold_bounds $name]} {
            lappend failing [list $name $setup]
        }
    }
    set restored 0
    foreach entry [lsort -real -index 1 $failing] {
        set name [lindex $entry 0]
        lassign [cell_slack $name] setup hold
        if {$setup < $leakage_setup_floor || $hold < [dict get $hold_bounds $name]} {
            restore_cells [list $name]
            dict set refused $name 1
            incr restored
        }
    }
    set result "[llength $batch] tried, [expr {[llength $batch] - $restored}] kept, $restored restored"

    # Restore the batch's cells beside the paths that break a bound of the design, or else the whole batch
    set beside 0
    while {[llength [set broken [broken_bound]]] > 0} {
        set near {}
        if {[lindex $broken 0] in {setup hold}} {
            foreach name [cells_beside_paths {*}[lrange $broken 0 1]] {
                if {[lsearch -exact $batch $name] >= 0 && ![dict exists $refused $name]} {
                    lappend near $name
                }
            }
        }
        if {[llength $near] == 0} break
        restore_cells $near
        foreach name $near {
            dict set refused $name 1
        }
        incr beside [llength $near]
    }
    if {$beside > 0} {
        append result ", $beside beside paths that broke a bound restored"
    }
    if {[llength $broken] > 0} {
        foreach name $batch {
            if {![dict exists $refused $name]} {
                restore_cells [list $name]
                dict set refused $name 1
            }
        }
        lassign $broken kind where value
        if {$kind in {setup hold}} {
            set text [format "%s at %s %.1f ps" $kind $where $value]
        } else {
            set text "$value $kind violations"
        }
        set result "[llength $batch] tried and taken back, $text"
    } else {
        foreach name $batch {
            if {![dict exists $refused $name]} {
                dict set swapped $name 1
            }
        }
    }
    puts [format "leakage: %s guard %d ps: %s, %.1f s; setup wns at SS func %.1f ps, shift %.1f ps" $vt $guard $result \
        [expr {([clock milliseconds] - $phase_start) / 1000.0}] [worst_slack -max -scene SS] \
        [worst_slack -max -scene shift_SS]]
}

# Try the open candidates of one threshold one at a time, the cells that a batch refused among them
proc swap_one_at_a_time {vt} {
    global leakage_setup_floor hold_margin swapped refused
    set phase_start [clock milliseconds]
    set refused [dict create]
    set tried 0
    set kept_swaps 0
    foreach entry [open_candidates $vt] {
        lassign $entry name setup hold
        if {$setup < $leakage_setup_floor} break
        incr tried
        swap_cells [list $name]
        lassign [cell_slack $name] setup_after hold_after
        if {$setup_after < $leakage_setup_floor || $hold_after < min($hold_margin, $hold) \
                || [llength [broken_bound]] > 0} {
            restore_cells [list $name]
            dict set refused $name 1
            continue
        }
        dict set swapped $name 1
        incr kept_swaps
    }
    puts [format "leakage: %s one at a time: %d tried, %d kept, %.1f s" $vt $tried $kept_swaps \
        [expr {([clock milliseconds] - $phase_start) / 1000.0}]]
}

# Swap SLVT cells first, then LVT cells
# An SLVT cell leaks about five times what an LVT cell does on base-2 (58 against 10 nW at SS), so the SLVT
# swaps take the slack of shared paths first. The guard bands shrink from batch to batch; the cells left are
# tried one at a time.
set swapped [dict create]
set refused [dict create]
foreach vt {SL L} {
    foreach guard {160 80 40 20} {
        swap_in_batches $vt $guard
    }
    swap_one_at_a_time $vt
}

# Check that every kept cell has its master still
foreach {name master} $kept_masters {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
        error "leakage: kept cell $name ([dict get $kept $name]) changed from $master"
    }
}
report_mode_slack swaps

# Check and mend the wires in place
# The masters differ only in their threshold implant layers, so every wire still meets its pins. An incremental
# global route takes off the wires of every net whose cell changed and routes them anew: on base-2 that was
# 14,333 nets, and worst setup at SS fell from +20.0 to +15.4 ps on the new wires. The router loads the wires
# as they are instead and mends only the violations that it finds.
detailed_route -output_drc $::env(RESULTS_DIR)/6_leak_drc.rpt -droute_time_limit $route_repair_time_limit -verbose 0
puts "leakage: [detailed_route_num_drvs] violations left by the router"
puts "leakage: [flow_wiring_faults] wiring faults"

# Report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on_wires 1
report_mode_slack after
report_limits after
set leakage_after [report_power_by_threshold after]
report_power -scene SS
puts [format "leakage: leakage at SS of standard cells %.1f uW less (%.1f%%)" \
    [expr {1e6 * ($leakage_before - $leakage_after)}] \
    [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]]

# List the swaps and count them by step and cell family
set steps [dict create SLVT->LVT 0 LVT->RVT 0]
set kinds [dict create]
set swap_list [open $::env(RESULTS_DIR)/6_leak_swaps.txt w]
puts $swap_list "# instance, master before, master after, worst setup slack through it after the stage (ps)"
foreach name [lsort -dictionary [dict keys $swapped]] {
    lassign [dict get $candidates $name] from to
    regexp {^(.*)_ASAP7_75t_(SL|L)$} $from -> family vt
    set step [expr {$vt eq "SL" ? "SLVT->LVT" : "LVT->RVT"}]
    dict incr steps $step
    dict incr kinds "$step $family"
    puts $swap_list [format "%s %s %s %.1f" $name $from $to [lindex [cell_slack $name] 0]]
}
close $swap_list
puts "leakage: [dict size $swapped] cells swapped, [dict get $steps SLVT->LVT] SLVT->LVT and [dict get $steps LVT->RVT]\
    LVT->RVT, listed in 6_leak_swaps.txt"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts "leakage: kind $kind $count"
}
puts "leakage: run time [expr {[clock seconds] - $start_time}] s"

# Save
write_db $::env(RESULTS_DIR)/6_leak.odb
