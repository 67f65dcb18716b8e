# Rehearsal patch R-B: clone one clock-gated register of the threshold unit into a spare flop
#
# u_thresh.product[17] sits behind the threshold unit's product clock gate, u_thresh.u_gate_product, whose
# enable net is _12798_. Its QN drives seven logic loads and the next flop's SI. The spare flop of group 036,
# on the ungated core clock, becomes a clone that takes four of the logic loads; the register keeps the
# other three and its place on the scan chain, and the clone keeps its own.
#
# The clone holds its value where the gate is closed, through a hold mux on the gate's enable en, built from
# the group's spares (specification, section "Spare cells"):
#   D = AOI22(A1 = en, A2 = INV(d), B1 = INV(en), B2 = QN)
# where d (_42130_) is the register's D. Where en is 1 the clone loads d; where en is 0 it keeps its value,
# the inverse of its QN. The clock gate samples en at the same edge, so the clone's QN equals the register's.
# Paths in the base, in the flow's timing of the final layout: through the register's QN, setup at SS
# +200.7 ps and hold at FF +41.2 ps; through its D, +189.1 ps and +61.9 ps; through the gate's enable,
# +462.4 ps and +85.1 ps.
eco_use spare_g036_flop_0
eco_use spare_g036_inv_0
eco_use spare_g036_inv_1
eco_use spare_g036_aoi22_0
eco_net eco_rb_en_n
eco_net eco_rb_d_n
eco_net eco_rb_d

# Inverse of the enable and of the data
eco_connect spare_g036_inv_0 A _12798_
eco_connect spare_g036_inv_0 Y eco_rb_en_n
eco_connect spare_g036_inv_1 A _42130_
eco_connect spare_g036_inv_1 Y eco_rb_d_n

# Hold mux into the clone's D
eco_connect spare_g036_aoi22_0 A1 _12798_
eco_connect spare_g036_aoi22_0 A2 eco_rb_d_n
eco_connect spare_g036_aoi22_0 B1 eco_rb_en_n
eco_connect spare_g036_aoi22_0 B2 scan_spare_g036_flop_0_qn
eco_connect spare_g036_aoi22_0 Y eco_rb_d
eco_connect spare_g036_flop_0 D eco_rb_d

# Four of the register's seven logic loads move to the clone
eco_connect _71044_ B scan_spare_g036_flop_0_qn
eco_connect _71045_ A scan_spare_g036_flop_0_qn
eco_connect _71332_ A scan_spare_g036_flop_0_qn
eco_connect _71339_ A scan_spare_g036_flop_0_qn
