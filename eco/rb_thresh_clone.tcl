# Rehearsal patch R-B: clone one clock-gated register of the threshold unit into a spare flop
#
# The targets are found by query from the RTL's names: register u_thresh.product[17], which sits behind the
# threshold unit's product clock gate u_thresh.u_gate_product (its cell u_cell, enable pin ENA). The spare flop
# of the group below, on the ungated core clock, becomes a clone of the register: it takes the logic loads of
# the register's QN that lie nearer to the spare flop than to the register, at least one; the register keeps
# the others and its place on the scan chain, and the clone keeps its own.
#
# The clone holds its value where the gate is closed, through a hold mux on the gate's enable en, built from
# the group's spares (specification, section "Spare cells"):
#   D = AOI22(A1 = en, A2 = INV(d), B1 = INV(en), B2 = QN)
# where d is the register's D. Where en is 1 the clone loads d; where en is 0 it keeps its value, the inverse
# of its QN. The clock gate samples en at the same edge, so the clone's QN equals the register's.
# The group is chosen by the timing bar for ECOs (touched paths keep at least 50 ps of setup at SS at 800 ps
# and 30 ps of hold at FF); runs/eco-rehearsal-2.rst gives the groups tried and the slack of the touched paths.
set group spare_g027
set flop ${group}_flop_0
set clone_qn scan_${flop}_qn

# Find the register, its data, its gate's enable and its loads
set register [eco_register u_thresh.product\[17\]]
set d [eco_net_of $register D]
set en [eco_net_of u_thresh.u_gate_product.u_cell ENA]
set loads [eco_logic_loads [eco_net_of $register QN]]
set moved {}
foreach load $loads {
    lassign $load inst pin
    if {[eco_distance $inst $flop] < [eco_distance $inst $register]} {
        lappend moved $load
    }
}
if {[llength $moved] == 0} {
    # No load lies nearer to the spare: the clone takes the one nearest to it
    set nearest {}
    foreach load $loads {
        lassign $load inst
        lappend nearest [list [eco_distance $inst $flop] $load]
    }
    set moved [list [lindex [lsort -real -index 0 $nearest] 0 1]]
}
if {[llength $moved] == [llength $loads]} {
    eco_fail "R-B: every logic load of $register lies nearer to $flop; the register would keep none"
}
eco_log [format "R-B: register %s, %d logic loads, %d to the clone, %.1f um from %s" $register [llength $loads] \
    [llength $moved] [eco_distance $register $flop] $flop]

eco_use $flop
eco_use ${group}_inv_0
eco_use ${group}_inv_1
eco_use ${group}_aoi22_0
eco_net eco_rb_en_n
eco_net eco_rb_d_n
eco_net eco_rb_d

# Inverse of the enable and of the data
eco_connect ${group}_inv_0 A $en
eco_connect ${group}_inv_0 Y eco_rb_en_n
eco_connect ${group}_inv_1 A $d
eco_connect ${group}_inv_1 Y eco_rb_d_n

# Hold mux into the clone's D
eco_connect ${group}_aoi22_0 A1 $en
eco_connect ${group}_aoi22_0 A2 eco_rb_d_n
eco_connect ${group}_aoi22_0 B1 eco_rb_en_n
eco_connect ${group}_aoi22_0 B2 $clone_qn
eco_connect ${group}_aoi22_0 Y eco_rb_d
eco_connect $flop D eco_rb_d

# The chosen loads move to the clone
foreach load $moved {
    lassign $load inst pin
    eco_connect $inst $pin $clone_qn
}
