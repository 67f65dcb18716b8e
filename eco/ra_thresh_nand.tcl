# Rehearsal patch R-A: re-implement one gate of the threshold unit in a spare gate
#
# NAND2 _71057_ of the threshold unit's product logic (inputs from u_thresh.product[20] and _71052_) drives one
# load, _71059_/A2. The spare NAND2 of group 036, 11.9 um from the gate (to the group's farthest member),
# takes both inputs and the load; _71057_ keeps its inputs and is left with no load. No function changes.
# Paths through the gate in the base, in the flow's timing of the final layout: setup at SS +411.8 ps
# (Y), +559.2 ps (A), +411.8 ps (B); hold at FF +54.2 ps (Y and A), +73.1 ps (B).
eco_use spare_g036_nand2_0
eco_net eco_ra_y
eco_connect spare_g036_nand2_0 A _09573_
eco_connect spare_g036_nand2_0 B _41846_
eco_connect spare_g036_nand2_0 Y eco_ra_y
eco_connect _71059_ A2 eco_ra_y
