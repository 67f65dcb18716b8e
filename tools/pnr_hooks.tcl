# Place-and-route tool hooks

# Repair with more rounds
# laypnr's normal effort stops the setup repair after the clock tree 45 ps short at SS; high closes it.
proc flow_repair_effort {} {
    set_effort high
}

# Count wiring faults: opens, dead ends and rings of metal
proc flow_wiring_faults {} {
    return [check_wiring]
}

# Repair timing on extracted wires, routing and extracting again after each round
# Every net is extracted exactly: the selective extraction that laypnr takes by default read hold at the
# query port 55 ps better than a full extraction.
proc flow_repair_routed {setup_margin hold_margin rules time_limit} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] -route_args [list -droute_time_limit $time_limit]
}
