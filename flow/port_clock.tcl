# bse earlier clock for the key_data capture registers
#
# The input ports' minimum delay of 0 counts from the mean clock arrival at the registers, and the registers
# that capture key_data sit at or after the mean, so on base-2 nearly every key_data bit took delay cells
# (841 cells on 403 chains). Measured on base-2's final layout, the capture registers would need their clock
# 11.3 ps earlier at FF for the median bit and 19.4 ps for the 90th percentile. The sign-off holds every
# register on a port path within 5% of the period of the mean at every corner (40 ps at 800 ps), a tree offset
# grows from FF to SS with the tree's insertion (1.78 times on base-2), and the other port registers already
# spread 15.9 ps before the mean at SS; an offset of 24 ps at SS (13.5 ps at FF) fits within the limit and
# meets the median bit's need.
#
# Only the key_data capture registers move. Each sits behind one of the clusters' key clock gates
# (u_icg_key), which clocks them alone. The tree puts a BUFx12 behind every gate, since the wrapper's ICGx1
# drives little (base-2: 29.0 to 48.2 ps at SS, 33.7 on average); for the key gates that buffer is taken out
# and the gate is sized up to drive the leaves itself, which brings its registers about one stage earlier.
# Of the sizes in port_clock_gate_sizes, each tried in a trial and timed, the one that brings the registers'
# mean arrival at SS nearest to port_clock_offset before the mean of all registers is kept, provided none of
# them comes more than port_clock_reach_limit before it; where none does, the gate stays as built. Hanging
# the gates on earlier nets of the tree was tried first: the tree's levels stand about 40 ps apart at SS, and
# for seven of the eight gates no net within 80 um fell in the window (run e9). The qry_data capture registers stay: they launch the query SRAMs'
# write data, whose hold is the larger class, and an earlier launch would move their hold deficit onto those
# SRAM inputs. The handshake registers (key_ready, qry_ready, idx_valid, the index skid and the index gate)
# are behind no moved gate and keep the mean arrival.
#
# The procedures clock_arrival, input_driver, ungated_tree_buffers and inst_centre are flow/sram_clock.tcl's.

# Registers behind a clock gate, through buffers
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                lappend registers $inst
            } else {
                error "clock gate [$gate getName] reaches $master [$inst getName]"
            }
        }
    }
    return $registers
}

# Mean, earliest and latest arrival at SS of a list of register instances
proc register_arrivals {registers} {
    set arrivals {}
    foreach register $registers {
        lappend arrivals [clock_arrival "[$register getName]/CLK"]
    }
    set sorted [lsort -real $arrivals]
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Take out the buffer that the tree put behind a gate, so that the gate drives the leaves
proc collapse_gate_buffer {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return 0
    }
    set downstream [[$buffer findITerm Y] getNet]
    foreach iterm [$downstream getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $downstream
    return 1
}

# Give a gate a size and drive its leaves itself; returns the number of buffers taken out
proc advance_gate {gate size} {
    set removed [collapse_gate_buffer $gate]
    replace_cell [$gate getName] $size
    estimate_parasitics -placement
    return $removed
}

# Advance the key clock gates
proc advance_port_gates {} {
    global port_clock_offset port_clock_reach_limit port_clock_gate_sizes
    set block [ord::get_db_block]

    # The key_data capture registers
    set capture [dict create]
    foreach pin [get_fanout -from [get_ports {key_data[*]}] -endpoints_only] {
        set name [get_full_name $pin]
        if {[string match */D $name]} {
            dict set capture [string map {\\ {}} [string range $name 0 end-2]] 1
        }
    }

    # The gates that clock capture registers alone
    set gates {}
    set all_registers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
            lappend all_registers $inst
        }
        if {![string match ICG* $master]} continue
        set registers [gated_registers $inst]
        if {[llength $registers] == 0} continue
        set captured 0
        foreach register $registers {
            if {[dict exists $capture [string map {\\ {}} [$register getName]]]} {
                incr captured
            }
        }
        if {$captured == [llength $registers]} {
            lappend gates [list $inst $registers]
        } elseif {$captured > 0} {
            error "clock gate [$inst getName] clocks $captured key_data capture registers and [expr {[llength $registers] - $captured}] others"
        }
    }
    set moved 0
    foreach gate $gates {
        incr moved [llength [lindex $gate 1]]
    }
    if {$moved != [dict size $capture]} {
        error "the key clock gates clock $moved of [dict size $capture] key_data capture registers"
    }

    # Try each size in a trial, keep the best
    foreach gate $gates {
        lassign $gate inst registers
        set name [$inst getName]
        set size_before [[$inst getMaster] getName]
        lassign [register_arrivals $registers] before_mean before_first before_last
        set best ""
        set best_cost 1e9
        foreach size $port_clock_gate_sizes {
            begin_trial
            advance_gate $inst $size
            set mean [lindex [register_arrivals $all_registers] 0]
            lassign [register_arrivals $registers] group_mean group_first group_last
            end_trial -undo
            set cost [expr {abs($group_mean - ($mean - $port_clock_offset))}]
            set fits [expr {$group_first >= $mean - $port_clock_reach_limit}]
            puts [format "port_clock: %s as %s: registers %.1f to %.1f ps against the mean %.1f ps at SS%s" $name $size \
                [expr {$group_first - $mean}] [expr {$group_last - $mean}] $mean [expr {$fits ? "" : ", beyond the limit"}]]
            if {$fits && $cost < $best_cost} {
                set best $size
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            puts "port_clock: $name stays $size_before"
            continue
        }
        set removed [advance_gate $inst $best]
        set mean [lindex [register_arrivals $all_registers] 0]
        lassign [register_arrivals $registers] group_mean group_first group_last
        puts [format "port_clock: %s: %s to %s, %d buffer behind it taken out; %d registers' mean %.1f -> %.1f ps at SS, from %.1f to %.1f ps against the mean of all registers, %.1f ps" \
            $name $size_before $best $removed [llength $registers] $before_mean $group_mean \
            [expr {$group_first - $mean}] [expr {$group_last - $mean}] $mean]
    }
}
