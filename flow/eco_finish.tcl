# bse metal-only ECO: check, extract and time the spliced layout

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source $::env(PNR_HOOKS)

set eco_dir $::env(ECO_DIR)

# Time the base in the same way when asked, so that the ECO's figures have a baseline from an equal session
set base_timing [expr {[info exists ::env(ECO_BASE_TIMING)] && $::env(ECO_BASE_TIMING)}]
set layout [expr {$base_timing ? "$::env(ECO_BASE_DIR)/bse_final.def" : "$eco_dir/bse_eco.def"}]
set stage [expr {$base_timing ? "eco_base" : "eco_finish"}]

# Read the technology and cell views, then each corner's timing
# The cell views are read as flow/libraries.tcl reads them; its single-corner timing is left out, since
# the corners below bring their own.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
source flow/corners.tcl
source flow/reports.tcl

# Read the spliced layout and the functional constraints
set ::clock_tree_built 1
read_def $layout
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# Check the routing of the whole layout
if {!$base_timing} {
    detailed_route -check_only -output_drc $eco_dir/bse_eco_drc.rpt
    set violations [detailed_route_num_drvs]
    set wiring_faults [flow_wiring_faults]
    set antenna_nets [check_antennas]
    puts "eco_finish: $violations router violations, $wiring_faults wiring faults, $antenna_nets antenna nets"
}

# Extract and time at each corner
# The timer sees the extracted wires only once they are read back from the SPEF, for every corner.
set spef [expr {$base_timing ? "$eco_dir/base.spef" : "$eco_dir/bse_eco.spef"}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_corner_slack $stage

# Report the worst paths through each touched net
# A tie net or a net with no load has no timed path.
foreach name $touched {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "$stage: $name: not in the timing graph"
        continue
    }
    set figures {}
    foreach {corner kind} {SS max FF min} {
        set paths [find_timing_paths -through $net -path_delay $kind -scenes $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend figures "$corner [expr {$kind eq {max} ? {setup} : {hold}}] no timed path"
            continue
        }
        set path [lindex $paths 0]
        lappend figures [format "%s %s %.1f ps to %s" $corner [expr {$kind eq {max} ? {setup} : {hold}}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts "$stage: $name: [join $figures {, }]"
}
if {!$base_timing} {
    report_checks -path_delay max -scenes SS -through [get_nets -quiet $touched] -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $eco_dir/bse_eco_paths.rpt
    report_checks -path_delay min -scenes FF -through [get_nets -quiet $touched] -format full_clock_expanded -digits 1 \
        >> $eco_dir/bse_eco_paths.rpt

    # Save the netlists
    # The hand-off netlist leaves out taps and fill, which have no logic.
    write_verilog $eco_dir/bse_eco_full.v
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $eco_dir/bse_eco.v

    # Save the database, which the timing views read
    write_db $eco_dir/bse_eco.odb

    if {$violations > 0 || $wiring_faults > 0 || $antenna_nets > 0} {
        error "eco_finish: the spliced layout has $violations router violations, $wiring_faults wiring faults and $antenna_nets antenna nets"
    }
}
