# Release 1.3 layout patch: weight 0 from 16 binades below the row maximum, in metal only
#
# Each of the four exponent units of the softmax (u_softmax.g_lane[L].u_exp2) carries its zero flag and the
# shift n = distance[12:8] down a pipeline on the softmax's gated clock. The new zero flag is the old one
# OR distance bit 12, taken between the unit's second and third registers:
#   final_zero <= base_zero | base_shift[4]
# The scan flops have QN alone, and the base's final_zero flop stores the flag itself (its D is an inverter
# of base_zero's QN), so the OR is a NAND2 of the two QN nets into final_zero's D. All five registers share
# the gated clock, so no hold mux is needed. The patched RTL makes the same change at the same register.
#
# The group. The four units' twelve flops stand at x 94.6 to 111.6 um, y 121.0 to 145.5 um. Six groups
# within about 25 um of them were each tried with this patch in the ECO stage, whose flow timing of the
# routed layout gives the worst path through any touched net (setup at SS at 800 ps, hold at FF):
#   group  centre (um)      worst setup  worst hold
#   041    (90.3, 138.5)    +517.8 ps    +27.0 ps  (u_softmax.weight_limit[32] SI, from lane 3's base_shift[4])
#   033    (90.3, 116.4)    +447.1 ps    +27.7 ps  (lane 0's final_shift[4] D, from its base_shift[4])
#   042    (112.3, 138.5)   +464.8 ps    +30.9 ps
#   049    (90.3, 160.4)    +440.9 ps    +30.9 ps
#   040    (68.3, 138.5)    +456.9 ps    +35.7 ps
#   034    (112.3, 116.4)   +433.8 ps    +38.3 ps  (lane 0's final_shift[4] D)
# Group 034 keeps every touched path at least 50 ps of setup at SS and 30 ps of hold at FF (specification,
# section "Metal-only ECO"). The worst holds sit on paths that the base already had from the QN nets to
# a scan input or to final_shift, at +13.4 to +19.4 ps in the base: the NAND2's input and wire add delay
# there. The new paths through the NAND2 have +433.8 ps of setup and +60.4 ps of hold or more.
#
# The inverter that drove final_zero's D keeps its input and its place. Its output net loses its one load,
# so the stage touches it: the net keeps the inverter's output pin alone and loses its wires, since a net of
# one pin has nothing to connect. The inverter's input stays a load of base_zero's QN.

# The spare group that builds the four ORs
set cutoff_group spare_g034

# Each lane's NAND2: the group's two NAND2, and its two AOI22 with B1 and B2 left on the group's low tie,
# which makes them NAND2 of A1 and A2
set cutoff_gates {
    0 nand2_0 {A B}
    2 nand2_1 {A B}
    1 aoi22_0 {A1 A2}
    3 aoi22_1 {A1 A2}
}

# Flops of the exponent units, by register name
set cutoff_flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_softmax\.g_lane\[([0-3])\]\.u_exp2\.(base_zero|base_shift\[4\]|final_zero)\$_DFF_P_$} $name -> lane register]} {
        dict set cutoff_flops $lane $register $inst
    }
}

proc cutoff_flop {lane register} {
    if {![dict exists $::cutoff_flops $lane $register]} {
        eco_fail "no flop of register $register in exponent unit $lane"
    }
    return [dict get $::cutoff_flops $lane $register]
}

proc cutoff_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        eco_fail "[$inst getName]/$pin is on no net"
    }
    return [$net getName]
}

foreach {lane role inputs} $cutoff_gates {
    set gate ${cutoff_group}_$role
    set zero_n [cutoff_net [cutoff_flop $lane base_zero] QN]
    set shift_n [cutoff_net [cutoff_flop $lane {base_shift[4]}] QN]
    set final [cutoff_flop $lane final_zero]
    eco_log "lane $lane: $gate of base_zero QN $zero_n and base_shift\[4\] QN $shift_n into [$final getName]/D"

    eco_use $gate
    eco_net eco_cutoff_zero_$lane
    eco_connect $gate [lindex $inputs 0] $zero_n
    eco_connect $gate [lindex $inputs 1] $shift_n
    eco_connect $gate Y eco_cutoff_zero_$lane
    eco_connect [$final getName] D eco_cutoff_zero_$lane
}
