# bse stage reports

# Report setup and hold by corner
proc report_corner_slack {stage} {
    global timing_corners
    foreach corner $timing_corners {
        puts [format "%s: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Find the SRAM instances
proc sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    return $srams
}

# Find the SRAM data inputs, clock pins aside
proc sram_input_pins {} {
    set pins {}
    foreach inst [sram_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [get_pins $pins]
}

# Bar fractional-drive cells, scan flops and clock gates from repairs
proc bar_cells {} {
    global barred_cells
    set_dont_use $barred_cells
}

# Read the constraints again on the wires of the session
# The port budgets count from the register whose clock arrives nearest the mean (the sign-off's sdc.tcl), and
# that register is chosen when the constraints are read. The sign-off reads its parasitics first; a stage
# that read the constraints before its wires were estimated or extracted keeps a register chosen on other
# wires, which on a tree with taps read 55 ps from the mean at SS on the global routes (run e6). Each stage
# reads the constraints again once its wires are timed. With modes, both modes' constraints are read again.
proc read_constraints_on_wires {{modes 0}} {
    if {$modes} {
        set_mode func
        read_sdc -mode func $::env(SDC_FILE)
        read_sdc -mode shift $::env(SHIFT_SDC_FILE)
        set_mode func
    } else {
        read_sdc $::env(SDC_FILE)
    }
}

# Repair setup alone
# laypnr's repair_timing -setup also mends the hold misses that it finds, on the wires of its stage, whatever
# -hold_margin it gets: on the derivative's global routes, with no hold repair asked, it added 2,021 hold cells
# (trial run u2c). Those estimates read hold at the SRAM inputs about 11 ps worse at FF than the extracted wires
# (trial run e12), so the cells went where the routed design needs none. For the call, hold is taken out of
# view by a hold uncertainty of -1 us on every clock; the constraints are read again after it, and hold is
# repaired on extracted wires after detailed routing.
proc repair_setup_alone {margin {modes 0}} {
    set_clock_uncertainty -hold -1000000 [all_clocks]
    repair_timing -setup -setup_margin $margin
    read_constraints_on_wires $modes
}
