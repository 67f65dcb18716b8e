# bse clock tree

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
source flow/utilization.tcl
source $::env(PNR_HOOKS)

# Read the placement and constraints
read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) fits no layer the tree uses; M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# Give each SRAM clock pin a buffer of its own
# Left on the clock net, the SRAMs would get a tree of their own, clocked well before the registers. Each
# SRAM clock pin is taken off the clock net and driven by a buffer beside the pin, behind the halo, whose
# input the tree takes as one more sink. After the trees, flow/sram_clock.tcl takes out what the tree built
# behind the buffer, so that the pin arrives before the registers that launch into it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst [sram_instances] {
    set iterm [$inst findITerm clk]
    set clock_net [$iterm getNet]
    set role [regsub -all {\W} [$inst getName] _]
    $iterm disconnect
    set sram_net [odb::dbNet_create $block "${role}_clock"]
    $iterm connect $sram_net
    set buffer [odb::dbInst_create $block $sram_buffer_master "${role}_clock_buffer"]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $sram_net

    # Place the buffer in the first row beyond the halo, level with the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + $halo}]
    } else {
        set x [expr {[$box xMin] - $halo - [$sram_buffer_master getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    puts [format "cts: %s clock pin behind %s at (%.2f, %.2f)" [$inst getName] [$buffer getName] \
        [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
detailed_placement

# Build the trees
# clk and ring_clk each get a tree from their port; clock gates and SRAM clock buffers are balanced
# against the registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -apply_ndr none

# Stitch the scan chains again on the tree
# Consecutive flops of a chain now share a leaf buffer or clock gate, so that the shift links need no hold
# cells; see flow/scan_restitch.tcl.
source flow/scan_restitch.tcl

# Let each SRAM clock buffer drive its pin alone, advance the key clock gates, and bring each SRAM clock pin
# before the registers that launch into it; see flow/sram_clock.tcl and flow/port_clock.tcl.
source flow/sram_clock.tcl
source flow/port_clock.tcl
collapse_sram_clocks
estimate_parasitics -placement
read_constraints_on_wires
advance_port_gates
advance_sram_clocks

# Give the trunks a rule of double width and spacing
# Walk each clock network from its port through tree buffers and clock gates. Trunks are the nets that
# reach no register or SRAM clock pin.
create_ndr -name $clock_trunk_rule -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunks 0
set clock_nets {}
foreach port {clk ring_clk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
while {[llength $clock_nets] > 0} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend clock_nets [$output getNet]
                }
            }
        } else {
            set trunk 0
        }
    }
    if {$trunk} {
        assign_ndr -ndr $clock_trunk_rule -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks trunk nets on rule $clock_trunk_rule"

# Time with the tree
# The constraints are read again, so that the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints_on_wires
report_corner_slack cts-built

# Repair slew, load and setup
flow_repair_effort
repair_design
repair_setup_alone $setup_margin
report_corner_slack cts-setup

# Hold is repaired after detailed routing, not here
# On placement estimates this stage's hold repair padded ends that the extracted layout did not need: on
# base-2 it added 2,472 cells, and the routed SRAM inputs kept 33 to 46 ps of hold slack at FF against a
# margin of 16 ps. Hold is repaired on extracted wires after detailed routing, each buffer beside its load;
# the setup repair above leaves hold alone (repair_setup_alone, flow/reports.tcl).

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report timing and the tree
estimate_parasitics -placement
read_constraints_on_wires
report_corner_slack cts
report_clock_skew
report_clock_latency
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(RESULTS_DIR)/4_cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $::env(RESULTS_DIR)/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/4_cts_electrical.rpt
report_block_usage cts

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb
