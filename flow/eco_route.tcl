# bse metal-only ECO: route the touched nets alone

# This is a scratch session on the patched DEF. Every net that the patch left alone is made special, its
# wires turned into special wires, so that the router treats them as fixed metal and routes only the
# touched nets. An incremental route on the routed database can move neighbouring nets and clock trunks,
# which a metal-only change must keep.

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source flow/libraries.tcl
source $::env(PNR_HOOKS)

set eco_dir $::env(ECO_DIR)

# Read the patched layout and the touched nets
read_def $eco_dir/1_patched.def
set block [ord::get_db_block]
set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "eco_route: touched net $name is missing or special"
    }
    set touched_net($name) 1
}

# Hold every other net: its wires become special wires, vias included
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists touched_net([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$shape getBox]
                set via_box [$via getBBox]
                odb::dbSBox_create $special_wire $via [expr {[$box xMin] - [$via_box xMin]}] \
                    [expr {[$box yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $shapes shapes, [llength $touched] nets to route"

# Route the touched nets on the flow's layers
# The M7 reservation comes with the DEF as routing blockages; count them as the flow's global route does, for
# the M7 overflow check of the stage's route.
set m7_tracks [llength [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]]
set m7_blocked 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        incr m7_blocked
    }
}
puts "groute: M7 has $m7_tracks tracks, $m7_blocked blocked, [expr {$m7_tracks - $m7_blocked}] kept"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 $route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7
global_route -verbose
detailed_route -output_drc $eco_dir/2_route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_repair_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations left by the router"

# Check antennas on the new wires
set antenna_nets [check_antennas]
puts "eco_route: $antenna_nets nets break the antenna rules"

# Save the scratch layout
write_def $eco_dir/2_routed.def
if {$violations > 0 || $antenna_nets > 0} {
    error "eco_route: the touched nets do not route clean"
}
