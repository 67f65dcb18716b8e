# bse placement

source $::env(LAYOUT_SETTINGS)
set_thread_count $thread_count
source flow/libraries.tcl
source flow/utilization.tcl

# Read the floorplan and constraints
read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bar cells
# Fractional-drive cells stay barred as in synthesis, and repairs keep the scan flops and clock gates as they are.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# Place for wire length
# This placement only gives the flops their places for stitching.
global_placement -density $place_density

# Stitch the scan chains
source flow/scan_stitch.tcl
global_connect

# Check the constraints
# An unconstrained endpoint, an unclocked register or a loop stops the flow. An endpoint that only the
# reset ports reach counts as constrained: the SDC bounds those ports by a maximum delay alone, which
# check_setup does not count.
set setup_report $::env(RESULTS_DIR)/2_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report [open $setup_report]
set findings {}
set section ""
foreach line [split [read $report] "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {$section eq "unconstrained endpoints" || $section eq "unconstrained endpoint"} {
        set sources {}
        foreach source [all_fanin -to [get_pins $pin] -startpoints_only] {
            lappend sources [get_full_name $source]
        }
        set sources [lsort -unique $sources]
        if {[llength $sources] > 0 && [llength [lsearch -all -inline -not -regexp $sources $reset_ports]] == 0} {
            puts "place: $pin is reached only from [join $sources { }], bounded by a maximum delay"
            continue
        }
    }
    lappend findings "$section: $pin"
}
close $report
if {[llength $findings] > 0} {
    puts [join $findings "\n"]
    error "check_setup found [llength $findings] gaps in the constraints"
}

# Place for timing
global_placement -timing_driven -density $place_density

# Buffer the ports
# Every port that switches gets a buffer of its own, so that no outside load or driver meets the logic.
buffer_ports -inputs -outputs

# Keep each port's own buffer
# Setup repair may otherwise take a port buffer out and drive logic from the port: with the ring domain at
# the south edge it did so for rst_n, whose two synchronizers lie far apart, and the sign-off's port_buffers
# item failed. The net between each port and its buffer is held, so the buffer stays; it may still be sized.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held
}
puts "place: $held port nets held between port and buffer"

# Give the ring domain's scan enables a branch of their own
# In the functional mode scan_en counts from the core's mean clock arrival with the core ports' budget, and
# must reach the ring domain's scan enables within the crossing bound of one core period, which leaves about
# 130 ps at SS for the scan enable tree. Built for the core's 10,000 pins, the tree reached the ring's flops
# through seven or eight stages, 150 to 170 ps at SS, the worst setup path of the tree stage in trial runs.
# The ring domain stands beside the scan_en pin on the south edge, so its flops and clock gates take a buffer
# of their own on the port buffer's net, placed at their centre. Hold from the ring's own clock, at least
# 20 ps at SS, stays well inside that.
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
set port_buffer_net ""
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        set port_buffer_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$port_buffer_net eq ""} {
    error "scan_en has no port buffer"
}
# The timing-driven placement has already buffered scan_en: walk its tree through buffers and inverters and
# take the ring domain's scan enables wherever they hang, on nets of the port's polarity
set ring_enables {}
set sum_x 0
set sum_y 0
set tree_cells {}
set nets [list [list $port_buffer_net 0]]
while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend tree_cells $inst
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE"} continue
        if {[clock_root [[$inst findITerm CLK] getNet]] ne "ring_clk"} continue
        if {$inverted} {
            error "[$inst getName] takes scan_en inverted"
        }
        lappend ring_enables $iterm
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $ring_enables] == 0} {
    error "no scan enable of the ring domain on scan_en"
}
set ring_enable_net [odb::dbNet_create $block scan_en_ring]
set ring_enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_en_ring_buffer]
[$ring_enable_buffer findITerm A] connect $port_buffer_net
[$ring_enable_buffer findITerm Y] connect $ring_enable_net
foreach iterm $ring_enables {
    $iterm disconnect
    $iterm connect $ring_enable_net
}
# Tree cells left without a load go
set removed 0
foreach inst [lreverse $tree_cells] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} continue
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
}
$ring_enable_buffer setLocation [expr {$sum_x / [llength $ring_enables]}] [expr {$sum_y / [llength $ring_enables]}]
$ring_enable_buffer setPlacementStatus PLACED
puts "place: scan_en reaches [llength $ring_enables] scan enables of the ring domain through [$ring_enable_buffer getName]; $removed cells of its tree left without load removed"

# Repair slew, load and fanout
# scan_en reaches every scan flop and clock gate, so this step builds its buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Check the supply
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(RESULTS_DIR)/2_place_paths.rpt
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/2_place_electrical.rpt

# Report the scan enable tree
# Walk from the scan_en port through buffers and count them and the scan enable pins they reach.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set enable_pins 0
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            incr tree_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            incr enable_pins
        }
    }
}
puts "place: scan_en reaches $enable_pins pins through $tree_buffers buffers"

# Report utilization and cells
report_block_usage place

# Save
write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
write_verilog $::env(RESULTS_DIR)/2_place.v
write_sdc $::env(RESULTS_DIR)/2_place.sdc
