# bse clock insertion and skew by group

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
set timing_corners [list $::env(REPORT_CORNER)]
source flow/corners.tcl
source flow/reports.tcl

# Read the design at one corner
# A saved stage before routing is timed on estimated wires, a routed one on extracted wires.
set ::clock_tree_built 1
read_db $::env(REPORT_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
switch $::env(REPORT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing }
    default { error "unknown parasitics $::env(REPORT_PARASITICS)" }
}

# Sort the clock pins into groups
# The first pattern that matches an instance name takes its register.
set groups {
    lanes       {^u_scorer\.gen_cluster.*\.gen_lane}
    tree        {^u_scorer\.(gen_cluster|u_tree_center)}
    accumulator {^u_scorer\.u_acc}
    store       {^u_estore}
    query       {^u_qbuf}
    softmax     {^u_softmax}
    sorter      {^u_sorter}
    threshold   {^u_thresh}
    ring        {^u_ring}
    control     {.}
}
set members [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend members "SRAM clock pins" "[$inst getName]/clk"
        continue
    }
    if {![string match SDFH* [$master getName]]} continue
    foreach {group pattern} $groups {
        if {[regexp $pattern [$inst getName]]} {
            dict lappend members $group "[$inst getName]/CLK"
            break
        }
    }
}

# Report the late arrival of the rising clock edge at each group's pins, by clock
# Insertion is the mean arrival; skew is the spread from the earliest to the latest pin of the group.
set corner $::env(REPORT_CORNER)
puts [format "clock_report: %-3s %-9s %-16s %6s %8s %8s %8s %8s" corner clock group pins min_ps mean_ps max_ps skew_ps]
foreach clock {clk ring_clk} {
    set all {}
    foreach group [concat [dict keys $groups] [list "SRAM clock pins"]] {
        if {![dict exists $members $group]} continue
        set arrivals {}
        foreach pin [get_pins [dict get $members $group]] {
            set clocks [get_property $pin clocks]
            if {[lsearch -exact [lmap item $clocks {get_name $item}] $clock] < 0} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {[llength $arrivals] == 0} continue
        set all [concat $all $arrivals]
        set sorted [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clock_report: %-3s %-9s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $group \
            [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    if {[llength $all] == 0} {
        error "no clock pins found on $clock"
    }
    set sorted [lsort -real $all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "clock_report: %-3s %-9s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock all [llength $all] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
report_clock_skew
