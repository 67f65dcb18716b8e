# Sign-off of a metal-only ECO on level bse
# Run with the patch's name: signoff run signoff/bse_eco.toml -D eco=NAME. The ECO keeps the level's
# limits; the frozen check holds it to the routed base, which make eco only reads.
include = ["signoff/bse.limits.toml", "signoff/bse_shared.toml", "signoff/bse_supply.toml"]
design = "design.json"
name = "bse_eco-$eco"

[vars]
eco = "none"
base = "build/pnr"
eco_dir = "build/eco/$eco"

# The netlist that the ECO is proved against is the base's synthesized one: a metal-only patch changes no
# function.
[files]
synth = "build/synth/bse.v"
def = "$eco_dir/bse_eco.def"
gds = "$eco_dir/bse_eco.gds"

[frozen]
start = "$base/bse_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
# Signal wires run on M2 to M7, so the mesh layers and the vias from M7 up hold the base's supply metal alone
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO connects placed spares and changes only the wiring of the nets that its patch touches"

# A metal-only change adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
# The grade's core period and core port budgets (ps), which the constraints read
vars = { BSE_PERIOD_PS = "833", BSE_CORE_BUDGET_PS = "333", BSE_GATHER_BUDGET_PS = "417" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { BSE_PERIOD_PS = "833", BSE_CORE_BUDGET_PS = "333", BSE_GATHER_BUDGET_PS = "417" }
