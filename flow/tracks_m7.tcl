# bse M7 track reservation

# Find the M7 track grid
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_width [$m7 getWidth]
set die [$block getDieArea]

# Block every third track over the whole die
# Each blockage is exactly one wire wide and lies on the track, so the tracks on either side stay free.
set reserved {}
set index 0
foreach x $m7_tracks {
    if {$index % $m7_reserved_period == $m7_reserved_phase} {
        odb::dbObstruction_create $block $m7 [expr {$x - $m7_width / 2}] [$die yMin] \
            [expr {$x + $m7_width / 2}] [$die yMax]
        lappend reserved $x
    }
    incr index
}
puts [format "m7: %d of %d tracks reserved, every %d from track %d, pitch %.3f um" [llength $reserved] \
    [llength $m7_tracks] $m7_reserved_period $m7_reserved_phase \
    [expr {$m7_reserved_period * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]]

# Record the reserved tracks
# The abstract view leaves these tracks open and obstructs the rest of M7 over the block.
set record [open $::env(RESULTS_DIR)/m7_reserved_tracks.txt w]
puts $record "# bse reserved M7 tracks, written by flow/tracks_m7.tcl"
puts $record "# layer M7, direction vertical, wire width [format %.3f [expr {$m7_width / double($dbu)}]] um"
puts $record "# die [format {%.3f %.3f %.3f %.3f} [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] um"
puts $record "# centre x of each reserved track in um"
foreach x $reserved {
    puts $record [format %.3f [expr {$x / double($dbu)}]]
}
close $record
