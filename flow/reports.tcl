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
