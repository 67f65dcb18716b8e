# Rehearsal patch R-A: re-implement one NAND2 of the threshold unit in a spare NAND2
#
# The target is found by query from the RTL's names: the NAND2 that loads the QN of register
# u_thresh.product[20] (its product logic). The spare NAND2 of the group below takes the gate's two input nets
# and every load of its output; the gate keeps its inputs and is left with no load. No function changes.
# The group is chosen by the timing bar for ECOs (touched paths keep at least 50 ps of setup at SS at 800 ps
# and 30 ps of hold at FF) among the groups nearest to the gate; runs/eco-rehearsal-2.rst gives the groups
# tried and the slack of the touched paths.
set group spare_g027
set spare ${group}_nand2_0

# Find the gate
set register [eco_register u_thresh.product\[20\]]
set gates [eco_logic_loads [eco_net_of $register QN] NAND2*]
if {[llength $gates] != 1} {
    eco_fail "R-A: [llength $gates] NAND2 loads on the QN of $register, where the patch needs one: $gates"
}
lassign [lindex $gates 0] gate
set in_a [eco_net_of $gate A]
set in_b [eco_net_of $gate B]
set loads [eco_loads [eco_net_of $gate Y]]
if {[llength $loads] == 0} {
    eco_fail "R-A: $gate drives no load"
}
eco_log [format "R-A: gate %s, %d loads, %.1f um from %s" $gate [llength $loads] [eco_distance $gate $spare] $spare]

# Move the gate into the spare
eco_use $spare
eco_net eco_ra_y
eco_connect $spare A $in_a
eco_connect $spare B $in_b
eco_connect $spare Y eco_ra_y
foreach load $loads {
    lassign $load inst pin
    eco_connect $inst $pin eco_ra_y
}
