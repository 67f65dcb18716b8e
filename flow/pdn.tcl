# bse power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the kept M7 tracks
# Every vertical strap below M8 is centred on a kept M7 track, and the via stacks that pass M7 are one cut
# wide, so no supply metal lands on a reserved track.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set m7_pitch [expr {([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / double($dbu)}]

proc kept_track_at_or_after {x} {
    global m7_origin m7_pitch m7_reserved_period m7_reserved_phase
    set index [expr {int(ceil(($x - $m7_origin) / $m7_pitch - 1e-6))}]
    while {$index % $m7_reserved_period == $m7_reserved_phase} {
        incr index
    }
    return [expr {$m7_origin + $index * $m7_pitch}]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# Check the strap pitches
# Pitches and the gap between a VSS and a VDD strap are whole periods of the reservation.
set period [expr {$m7_reserved_period * $m7_pitch}]
foreach {name value} [list mesh_pitch $mesh_pitch half_mesh_pitch [expr {$mesh_pitch / 2}] \
        rail_strap_pitch $rail_strap_pitch half_rail_strap_pitch [expr {$rail_strap_pitch / 2}] \
        sram_strap_pitch $sram_strap_pitch half_sram_strap_pitch [expr {$sram_strap_pitch / 2}]] {
    set periods [expr {$value / $period}]
    if {abs($periods - round($periods)) > 1e-6} {
        error "$name $value um is not a whole number of $period um periods of the M7 reservation"
    }
}

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Draw the rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Draw the rail straps
# Narrow M5 straps, four pairs under each M9 strap pair, take the rails up to the M8 mesh; no strap is
# drawn on M6 or M7. The offset of a vertical strap here places its centre.
set strap_centre [kept_track_at_or_after [expr {$core_left + 2.0 + $mesh_width / 2}]]
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -pitch $rail_strap_pitch \
    -spacing [expr {$rail_strap_pitch / 2 - $rail_strap_width}] -offset [expr {$strap_centre - $core_left}]

# Draw the mesh
# M8 runs horizontally and M9 vertically over the M5 straps, VSS first; M9 carries the block's supply pins.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $mesh_width}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$strap_centre - $core_left}]

# Join the layers
# The stacks from M5 to M8 are one cut wide and land on the kept M7 track under the strap centre.
# Cuts above M6 keep the spacing of the kit's rules. Five rows of cuts keep the stack's M6 pad under the
# layer's largest width across its direction (640 nm); a stack as tall as the M8 strap breaks it.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows $stack_rows -ongrid {M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each SRAM on M5
# The SRAMs take their supply on horizontal M4 stripes. M5 straps over each one join them and rise to
# the M8 mesh through stacks one cut wide.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set grid_name "sram_[regsub -all {\W} $name _]"
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set strap_centre [kept_track_at_or_after [expr {$left + 0.5 + $sram_strap_width / 2}]]
    define_pdn_grid -macro -instances [list [string map {. \\. [ \\[ ] \\]} $name]] -name $grid_name \
        -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $grid_name -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch \
        -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
        -offset [expr {$strap_centre - $left}]
    add_pdn_connect -grid $grid_name -layers {M4 M5}
    add_pdn_connect -grid $grid_name -layers {M5 M8} -max_columns 1 -max_rows $stack_rows -ongrid {M7} \
        -cut_pitch 0.114
}

# Build the grid
pdngen
