# bse metal-only ECO: patch the routed base

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source flow/eco_patch.tcl

set eco_dir $::env(ECO_DIR)
set patch $::env(ECO_PATCH)

# Read the base's final database
read_db $::env(ECO_BASE_DIR)/7_final.odb
set block [ord::get_db_block]
eco_log "base $::env(ECO_BASE_DIR)/7_final.odb: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Apply the patch
eco_log "patch $patch"
source $patch
eco_check_nets
if {$::eco_edits == 0} {
    eco_fail "the patch makes no edit"
}

# Remove the touched nets' wires
# Their global routes go too, so that the router plans them afresh.
foreach name $::eco_touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    eco_log "touched $name: [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports, wires removed"
}

# List the spares used and the touched nets
set file [open $eco_dir/used_spares.txt w]
puts $file "# spares that the patch [file tail $patch] connects as logic"
foreach name $::eco_used {
    puts $file $name
}
close $file
set file [open $eco_dir/touched_nets.txt w]
foreach name $::eco_touched {
    puts $file $name
}
close $file
eco_log "[llength $::eco_used] spares used, $::eco_edits edits, [llength $::eco_touched] nets touched"

# Save the patched layout
write_def $eco_dir/1_patched.def
