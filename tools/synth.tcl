# bse synthesis in gatesyn

# Read the command words
lassign $argv out_dir lanes threads vt_list sdc_file
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir
set started [clock milliseconds]

# Gather the slow corner libraries
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt $vt_list {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Add the SRAM views last, since the first library sets the units
lappend libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib

# Bar every flop but DFFHQNx1, every latch and the larger clock gates
# The flow swaps each DFFHQNx1 for the SDFHx1 of its threshold voltage after the floorplan. The clock gates
# stay as the RTL instantiates them (ICGx1), and the fractional-drive cells are barred as in the platform.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_thread_count $threads
read_liberty -dont_use $barred $libs

# Keep every register of the RTL, with its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the RTL's lane count unless one is given
# SYNTH_TOP names one unit for a trial; its constraints then name ports that the unit lacks, which gatesyn
# passes over with a warning.
set top bse
if {[info exists env(SYNTH_TOP)]} {
    set top $env(SYNTH_TOP)
}
if {$lanes eq "rtl"} {
    read_rtl -top $top $rtl_files
} else {
    read_rtl -top $top -parameter LANES=$lanes $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/bse.v
write_hints $out_dir/hints

# Report area, cells and timing
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_results > $out_dir/results.rpt

# Count cells by kind and threshold voltage
set counts [dict create cells 0 area 0.0 macros 0 macro_area 0.0 flops 0 clock_gates 0 buffers 0 L 0 R 0 SL 0]
set kinds [dict create]
set report [open $out_dir/cells.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell] || $cell eq "cells"} continue
    if {[string match fakeram* $cell]} {
        dict incr counts macros $count
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-zA-Z]*)?_ASAP7_75t_(L|R|SL)$} $cell -> kind drive vt]} {
        error "unexpected cell $cell in $out_dir/cells.rpt"
    }
    dict incr counts cells $count
    dict set counts area [expr {[dict get $counts area] + $area}]
    dict incr counts $vt $count
    dict incr kinds $kind $count
    if {[string match DFF* $kind]} { dict incr counts flops $count }
    if {[string match ICG* $kind]} { dict incr counts clock_gates $count }
    if {[regexp {^(BUF|INV|HB)} $kind]} { dict incr counts buffers $count }
}
close $report

# Take the slack of the layout estimate and of ideal clocks
set estimate_slack ""
regexp {slack (-?[\d.]+)} [read [set file [open $out_dir/estimate.rpt]]] -> estimate_slack
close $file
set ideal_slack [worst_slack -max]

# Write the summary
set cells [dict get $counts cells]
set summary [open $out_dir/summary.txt w]
puts $summary "lanes $lanes"
puts $summary "threshold_voltages $vt_list"
puts $summary "standard_cells $cells"
puts $summary "standard_cell_area_um2 [format %.1f [dict get $counts area]]"
puts $summary "macros [dict get $counts macros]"
puts $summary "macro_area_um2 [format %.1f [dict get $counts macro_area]]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "buffers_and_inverters [dict get $counts buffers]"
foreach vt {L R SL} {
    puts $summary "vt_$vt [dict get $counts $vt] [format %.1f%% [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]"
}
puts $summary "estimate_slack_ps $estimate_slack"
puts $summary "ideal_clock_slack_ps [format %.1f $ideal_slack]"
puts $summary "seconds [expr {([clock milliseconds] - $started) / 1000.0}]"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $summary "kind $kind $count"
}
close $summary
puts "synthesis summary in $out_dir/summary.txt"
