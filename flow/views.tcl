# bse timing view of one corner

source $::env(LAYOUT_SETTINGS)
set_thread_count $thread_count

# Load the libraries of one corner only
# With several corners in one session, every view takes the slow corner's clock-to-output, which hides
# hold at the top.
set view_corner $::env(VIEW_CORNER)
set timing_corners [list $view_corner]
source flow/corners.tcl

# Read the final layout and its parasitics
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the view constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report the slack the view is written from
puts [format "views: %s setup wns %.1f ps, hold wns %.1f ps" $view_corner \
    [worst_slack -max -scene $view_corner] [worst_slack -min -scene $view_corner]]

# Write the model
write_timing_model -scene $view_corner -library_name bse_$view_corner -cell_name bse $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
