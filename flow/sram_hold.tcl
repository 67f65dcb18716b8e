# bse hold into the SRAMs at the fast corner

source $::env(LAYOUT_SETTINGS)
set lib_corner FF
set_thread_count $thread_count
source flow/libraries.tcl

# Read the placement and constraints
read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Collect the SRAM input pins
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend sram_inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        }
    }
}

# Count the pins that miss hold with ideal clocks
set missing 0
set deficit 0.0
set worst 0.0
foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack < 0} {
        incr missing
        set deficit [expr {$deficit - $slack}]
        set worst [expr {min($worst, $slack)}]
    }
}
puts [format "sram_hold: %d of %d SRAM input pins miss hold at FF, worst %.1f ps, %.0f ps in all" \
    $missing [llength $sram_inputs] $worst $deficit]

# Repair hold in this session only, to count the delay cells it takes
# The placement is not saved; the count is an estimate ahead of the clock tree.
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
set still 0
foreach pin $sram_inputs {
    if {[get_property $pin slack_min] < 0} {
        incr still
    }
}
puts "sram_hold: hold repair added $added cells; $still SRAM input pins still miss hold"
