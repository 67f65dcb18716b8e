# bse SRAM clock pins on the built tree
#
# The SRAM inputs need a long hold: the macros' view asks 50 ps at every corner, and the project keeps 10 ps
# more at these pins than at the registers, since the view is typical only. Each SRAM clock pin is driven by
# a buffer of its own beside the pin, behind the halo (flow/cts.tcl), whose input the tree takes as a sink
# and balances with the registers, counting what lies behind the buffer. On base-2 the tree then built a
# tree of its own on the buffer's output net: a BUFx12 between the BUFx4 and the pin, 34.5 ps at SS and
# 19.7 ps at FF, and the SRAM clock pins arrived after their launching registers (up to 14.8 ps at SS and
# 13.3 ps at FF), so the SRAM inputs took 2,345 delay cells. The SRAM buffer is now a BUFx12, which drives the
# pin's 25 fF alone; once the trees are built, what the tree put behind it is taken out, so that each pin
# arrives one stage earlier than the tree balanced it, before the registers that launch into it.

# The clock arrival at SS of a pin
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# The instance that drives an instance's input pin, or an empty string
proc input_driver {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The tree buffers ahead of the clock gates: walk from the port through buffers only
proc ungated_tree_buffers {port} {
    set block [ord::get_db_block]
    set buffers {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![string match *_clock_buffer [$inst getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

# Centre of an instance in um
proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Take out what the tree built between each SRAM clock buffer and its pin
# The tree builder takes each SRAM clock buffer's output net as a clock of its own and puts a buffer on it
# (base-2: a BUFx12 between each SRAM buffer and its pin, 19.7 ps at FF), so that the buffer drives the pin
# alone again.
proc collapse_sram_clocks {} {
    set block [ord::get_db_block]
    # Take out what the tree built between each SRAM clock buffer and its pin
    set removed 0
    foreach sram [sram_instances] {
        set sram_buffer [$block findInst "[regsub -all {\W} [$sram getName] _]_clock_buffer"]
        set pin [$sram findITerm clk]
        set own_net [[$sram_buffer findITerm Y] getNet]
        while {[$pin getNet] ne $own_net} {
            set driver [input_driver $sram clk]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                error "the clock of [$sram getName] is driven by [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]"
            }
            set upstream [[$driver findITerm A] getNet]
            set downstream [[$driver findITerm Y] getNet]
            foreach iterm [$downstream getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $upstream
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $downstream
            incr removed
        }
    }
    puts "sram_clock: $removed tree cells behind the SRAM clock buffers taken out"
}

# The input pins of an SRAM other than its clock
proc sram_data_pins {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend pins "[$sram getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [get_pins $pins]
}

# Connect an SRAM clock buffer's input to another tree buffer's output
proc hang_sram_buffer {sram_buffer driver} {
    # The buffer is held against repairs; the hold is lifted for the move alone.
    unset_dont_touch [$sram_buffer getName]
    set input [$sram_buffer findITerm A]
    $input disconnect
    $input connect [[$driver findITerm Y] getNet]
    set_dont_touch [$sram_buffer getName]
}

# Timing of an SRAM at SS on placement estimates: its clock pin's arrival, the earliest arrival among the
# registers that launch into it, and the worst setup slack of its inputs
proc sram_clock_timing {sram} {
    set inputs [sram_data_pins $sram]
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        set name [get_full_name $pin]
        if {[string match */CLK $name]} {
            lappend launch [clock_arrival $name]
        }
    }
    if {[llength $launch] == 0} {
        error "no register launches into [$sram getName]"
    }
    set worst_setup 1e9
    foreach pin $inputs {
        set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    }
    return [list [clock_arrival "[$sram getName]/clk"] [lindex [lsort -real $launch] 0] $worst_setup]
}

# Bring each SRAM clock pin before the registers that launch into it
# Where the pin arrives later than sram_clock_guard before its earliest launching register, its buffer is
# hung higher up the tree, on one of the strong buffers (sram_clock_taps) among the three that drive its
# leaf, each tried in a trial and timed: the latest one that brings the pin before that register by the
# guard is kept, or failing that the earliest one; none that leaves the SRAM's inputs less setup slack at SS
# than sram_clock_setup_floor. Only strong tree buffers take the new wire, so that their other branches slow
# little.
proc advance_sram_clocks {} {
    global sram_clock_guard sram_clock_setup_floor sram_clock_taps
    set block [ord::get_db_block]
    foreach sram [sram_instances] {
        set name [$sram getName]
        set sram_buffer [$block findInst "[regsub -all {\W} $name _]_clock_buffer"]
        lassign [sram_clock_timing $sram] pin_before earliest_before setup_before
        set leaf [input_driver $sram_buffer A]
        set candidates {}
        set driver $leaf
        for {set level 0} {$level < 3} {incr level} {
            set driver [input_driver $driver A]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            if {[regexp $sram_clock_taps [[$driver getMaster] getName]]} {
                lappend candidates $driver
            }
        }
        if {$pin_before <= $earliest_before - $sram_clock_guard} {
            puts [format "sram_clock: %s stays on %s: pin %.1f ps at SS, earliest launching register %.1f ps" \
                $name [$leaf getName] $pin_before $earliest_before]
            continue
        }
        set chosen ""
        set chosen_pin 1e9
        set fallback ""
        set fallback_pin 1e9
        foreach candidate $candidates {
            begin_trial
            hang_sram_buffer $sram_buffer $candidate
            estimate_parasitics -placement
            lassign [sram_clock_timing $sram] pin earliest setup
            end_trial -undo
            puts [format "sram_clock: %s on %s would take the pin to %.1f ps at SS (earliest launching register %.1f ps, inputs' worst setup slack %.1f ps)" \
                $name [$candidate getName] $pin $earliest $setup]
            if {$setup < $sram_clock_setup_floor} continue
            if {$pin <= $earliest - $sram_clock_guard} {
                if {$chosen eq "" || $pin > $chosen_pin} {
                    set chosen $candidate
                    set chosen_pin $pin
                }
            } elseif {$pin < $fallback_pin} {
                set fallback $candidate
                set fallback_pin $pin
            }
        }
        if {$chosen eq ""} {
            set chosen $fallback
        }
        if {$chosen eq "" || $fallback_pin >= $pin_before && $chosen eq $fallback} {
            puts [format "sram_clock: %s stays on %s: pin %.1f ps at SS, earliest launching register %.1f ps, no better tap" \
                $name [$leaf getName] $pin_before $earliest_before]
            continue
        }
        hang_sram_buffer $sram_buffer $chosen
        estimate_parasitics -placement
        lassign [sram_clock_timing $sram] pin earliest setup
        puts [format "sram_clock: %s from %s to %s: pin %.1f -> %.1f ps at SS, earliest launching register %.1f ps, inputs' worst setup slack %.1f -> %.1f ps" \
            $name [$leaf getName] [$chosen getName] $pin_before $pin $earliest $setup_before $setup]
    }
}
