# bse clock tree by level, SRAM clock pins against their launching registers, and the port paths
#
# One corner a session. Reads a saved stage (REPORT_DB) at REPORT_CORNER with its wires extracted, and writes
# tab-separated tables into CLOCK_LEVELS_DIR, one file of each kind per corner:
#   settings_CORNER.tsv  the corner, database, constraints, period and the flow's hold margins
#   cells_CORNER.tsv  each cell of a clock network (tree buffer or clock gate) traced from its port
#   loads_CORNER.tsv  each pin that a clock network cell or port drives, with its arrival and place
#   sinks_CORNER.tsv  each register clock pin of the constraints' mean (/opt/signoff/sdc.tcl), with its latency
#   ports_CORNER.tsv  the class of each register clock pin on a port path, as the sign-off's clocks check finds them
#   paths_CORNER.tsv  the worst early and late path from each key_data and qry_data bit to each register that it reaches
#   srams_CORNER.tsv  each SRAM's clock pin, its clock buffer and the registers that launch into its inputs
#   sram_paths_CORNER.tsv  the worst early path to each SRAM input pin, with its hold-repair cells
# scripts/clock_levels.py turns them into tables. Times are in ps, places in um. An arrival is given early and
# late (derates in) for the rising clock edge; the sign-off's latency of a register is the midpoint of the two.

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
set timing_corners [list $::env(REPORT_CORNER)]
source flow/corners.tcl
source flow/reports.tcl

set corner $::env(REPORT_CORNER)
set out_dir $::env(CLOCK_LEVELS_DIR)
file mkdir $out_dir

# Read the design at one corner
# The wires are extracted before the constraints are read, as the sign-off reads its parasitics before its
# SDC, so that the register that the port budgets count from is chosen on extracted wires. They are extracted
# again after the constraints, so that the ports' loads are timed with them.
set ::clock_tree_built 1
read_db $::env(REPORT_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $rules -for_timing
report_corner_slack clock_levels

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Open a table and write its header
proc table {kind header} {
    global out_dir corner
    set file [open $out_dir/${kind}_$corner.tsv w]
    puts $file [join $header \t]
    return $file
}

# The settings that the tables depend on
set settings [table settings {key value}]
foreach {key value} [list corner $corner db $::env(REPORT_DB) sdc $::env(SDC_FILE) period $::env(BSE_PERIOD_PS) \
        hold_margin $hold_margin sram_hold_margin $sram_hold_margin] {
    puts $settings [join [list $key $value] \t]
}
close $settings

# Early and late arrival of the rising edge at a pin, in ps; "-" where the edge does not arrive
proc arrivals {pin} {
    set found {}
    foreach side {min max} {
        set value [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            set value -
        } else {
            set value [format %.3f $value]
        }
        lappend found $value
    }
    return $found
}

# The timer's pin of an instance terminal
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Centre of an instance terminal, in um
proc iterm_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
}

# Routed length of a net, in um; - where the database holds no wire for it
proc routed_length {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return -
    }
    return [format %.3f [expr {[$wire getLength] / $dbu}]]
}

# Kind of a pin that a clock net drives: tree buffer, clock gate, SRAM, register, or other
proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return sram }
    if {[string match BUF* $name]} { return buffer }
    if {[string match ICG* $name]} { return gate }
    if {[get_property [sta_pin $iterm] is_register_clock]} { return register }
    return other
}

# Trace each clock network from its port through tree buffers and clock gates
# A cell's parent is the cell that drives its clock input, or the port; depth counts the cells from the port.
set cells [table cells {clock cell master parent depth x y in_early in_late out_early out_late net routed_um
    buffers gates registers srams others}]
set loads [table loads {clock driver load_pin kind x y early late}]
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set port_pin [get_ports $port]
    puts $cells [join [list $port $port port - 0 [format %.3f [expr {$port_x / $dbu}]] \
        [format %.3f [expr {$port_y / $dbu}]] {*}[arrivals $port_pin] {*}[arrivals $port_pin] \
        [[$bterm getNet] getName] [routed_length [$bterm getNet]] - - - - -] \t]
    set queue [list [list [$bterm getNet] $port 1]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parent depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [load_kind $iterm]
            set pin [sta_pin $iterm]
            puts $loads [join [list $port $parent [get_full_name $pin] $kind {*}[iterm_xy $iterm] {*}[arrivals $pin]] \t]
            if {$kind ni {buffer gate}} continue
            set inst [$iterm getInst]
            set output NULL
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set output $other
                }
            }
            if {$output eq "NULL"} continue
            set out_net [$output getNet]
            set counts [dict create buffer 0 gate 0 register 0 sram 0 other 0]
            foreach load [$out_net getITerms] {
                if {[$load isInputSignal]} {
                    dict incr counts [load_kind $load]
                }
            }
            puts $cells [join [list $port [$inst getName] [[$inst getMaster] getName] $parent $depth \
                {*}[iterm_xy $output] {*}[arrivals $pin] {*}[arrivals [sta_pin $output]] [$out_net getName] \
                [routed_length $out_net] {*}[dict values $counts]] \t]
            lappend queue [list $out_net [$inst getName] [expr {$depth + 1}]]
        }
    }
}
close $cells
close $loads

# Registers of the mean
# /opt/signoff/sdc.tcl, which the constraints source, gives each register clock pin's latency: the midpoint of
# early and late, rising-edge registers only, clock gates left out. In laypnr it keeps the SRAM clock pins, which
# the sign-off leaves out; scripts/clock_levels.py takes them out of the mean.
set sinks [table sinks {clock pin latency early late reference}]
set sink_pins [dict create]
foreach clock {clk ring_clk} {
    set reference [get_full_name [lindex [at_mean_arrival $clock] 3]]
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        error "clock_levels: $clock has latencies at [dict size $found] corners, not one"
    }
    dict for {pin latency} [lindex $found 1] {
        set name [get_full_name $pin]
        dict set sink_pins $name $clock
        puts $sinks [join [list $clock $name [format %.3f $latency] {*}[arrivals $pin] \
            [expr {$name eq $reference}]] \t]
    }
    puts [format "clock_levels: %s %s mean %.3f ps over %d registers, reference pin %s" $corner $clock \
        [mean_clock_arrival $clock] [dict size [lindex $found 1]] $reference]
}
close $sinks

# Registers on port paths, as the sign-off's clocks check finds them
# Capture registers of the inputs' late paths, the resets aside (their paths end on a delay bound, which the
# check leaves out), and launch registers of the outputs. A register takes the first class that it is in:
# key_data capture, qry_data capture, handshake (capture of key_valid, qry_valid and idx_ready, launch of
# key_ready, qry_ready and idx_valid, the index skid registers), other.
proc capture_pins {ports} {
    set found {}
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint_clock_pin]
        if {$pin ne "" && $pin ne "NULL"} {
            dict set found [get_full_name $pin] [get_full_name [get_property $end endpoint]]
        }
    }
    return $found
}
proc launch_pins {ports} {
    set found {}
    foreach pin [get_fanin -to $ports -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            dict set found [get_full_name $pin] [get_full_name $pin]
        }
    }
    return $found
}
set classes [list \
    key_data [capture_pins [get_ports {key_data[*]}]] \
    qry_data [capture_pins [get_ports {qry_data[*]}]] \
    handshake_in [capture_pins [get_ports {key_valid qry_valid idx_ready}]] \
    handshake_out [launch_pins [get_ports {key_ready qry_ready idx_valid}]]]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk ring_clk rst_n ring_rst_n}} continue
    lappend inputs $port
}
set outputs [all_outputs]
lappend classes other_in [capture_pins $inputs] other_out [launch_pins $outputs]
set ports [table ports {pin class end sink}]
foreach {class pins} $classes {
    dict for {pin end} $pins {
        set sink [expr {[dict exists $sink_pins $pin] ? [dict get $sink_pins $pin] : "-"}]
        puts $ports [join [list $pin $class $end $sink] \t]
    }
    puts "clock_levels: $corner port class $class [dict size $pins] endpoints"
}
# The index skid registers and the index clock gate, found by their RTL names
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_thresh\.(skid_|u_gate_index)} $name]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL"} continue
    set pin [get_full_name [sta_pin $clock_term]]
    set sink [expr {[dict exists $sink_pins $pin] ? [dict get $sink_pins $pin] : "-"}]
    lassign [arrivals [sta_pin $clock_term]] early late
    puts $ports [join [list $pin skid_or_gate $early/$late $sink] \t]
}
close $ports

# The hold-repair cells on a path (instances named hold*): their count, their delay and their names ("-" for none)
# A cell's delay is its arc plus the wire of its output net to the next pin on the path, read as arrival
# differences on the path.
proc hold_cells {end} {
    set points {}
    foreach point [get_property $end points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    set names {}
    set delay 0.0
    for {set i 0} {$i < [llength $points] - 2} {incr i} {
        lassign [lindex $points $i] name arrival
        lassign [lindex $points [expr {$i + 1}]] next_name
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![regexp {^hold[0-9]+$} $inst]} continue
        if {[string range $next_name 0 [expr {[string last / $next_name] - 1}]] ne $inst} continue
        lappend names $inst
        set delay [expr {$delay + [lindex $points [expr {$i + 2}] 1] - $arrival}]
    }
    return [list [llength $names] [format %.3f $delay] [expr {[llength $names] ? [join $names ,] : "-"}]]
}

# Port paths of key_data and qry_data
# For each bit and each register data pin that it reaches, the worst early and the worst late path: its slack,
# the capture clock pin's arrival, and its hold-repair cells.
set paths [table paths {side port end clock_pin slack capture_early capture_late hold_cells hold_delay hold_names}]
foreach port [get_ports {key_data[*] qry_data[*]}] {
    foreach side {min max} {
        foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            set clock_pin [get_property $end endpoint_clock_pin]
            puts $paths [join [list $side [get_full_name $port] [get_full_name [get_property $end endpoint]] \
                [get_full_name $clock_pin] [format %.3f [get_property $end slack]] {*}[arrivals $clock_pin] \
                {*}[hold_cells $end]] \t]
        }
    }
}
close $paths

# One example path in full, for checking the table against the timer's own report
report_checks -path_delay min -from [get_ports {key_data[5]}] -format full_clock_expanded -fields {input_pin} -digits 2

# SRAM clock pins and the registers that launch into their inputs
# Each SRAM's clock pin, the buffer that drives it (traced from the pin's net), the worst early path to each of
# its inputs, and, for each input bus of the SRAM, the register clock pins at the start of its fanin.
set srams [table srams {sram row pin early late x y}]
set sram_paths [table sram_paths {sram pin start slack hold_cells hold_delay hold_names}]
foreach inst [sram_instances] {
    set sram [$inst getName]
    set clock_term [$inst findITerm clk]
    set clock_pin [sta_pin $clock_term]
    puts $srams [join [list $sram clock_pin [get_full_name $clock_pin] {*}[arrivals $clock_pin] {*}[iterm_xy $clock_term]] \t]
    foreach driver [[$clock_term getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        puts $srams [join [list $sram buffer_in [get_full_name [sta_pin $input]] {*}[arrivals [sta_pin $input]] \
            {*}[iterm_xy $input]] \t]
        puts $srams [join [list $sram buffer_out [get_full_name [sta_pin $driver]] {*}[arrivals [sta_pin $driver]] \
            {*}[iterm_xy $driver]] \t]
        puts $srams [join [list $sram buffer_master [[$buffer getMaster] getName] - - - -] \t]
    }
    set buses [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "clk"} continue
        dict lappend buses [regsub {\[[0-9]+\]$} $name ""] [sta_pin $iterm]
    }
    # The worst early path to each input pin: its start, slack and hold-repair cells
    foreach end [find_timing_paths -to [concat {*}[dict values $buses]] -path_delay min -group_path_count 100000000 \
            -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        puts $sram_paths [join [list $sram [get_full_name [get_property $end endpoint]] [get_full_name $start] \
            [format %.3f [get_property $end slack]] {*}[hold_cells $end]] \t]
    }
    dict for {bus pins} $buses {
        foreach start [get_fanin -to $pins -startpoints_only] {
            if {[get_property $start is_port]} {
                set row launch_port:$bus
            } elseif {[[[$block findInst [get_full_name [get_property $start instance]]] getMaster] isBlock]} {
                set row launch_sram:$bus
            } elseif {[get_property $start is_register_clock]} {
                set row launch:$bus
            } else {
                set row launch_other:$bus
            }
            puts $srams [join [list $sram $row [get_full_name $start] {*}[arrivals $start] - -] \t]
        }
    }
}
close $srams
close $sram_paths
puts "clock_levels: $corner tables written to $out_dir"
