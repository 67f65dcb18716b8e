# Sign-off of release 1.3 on level bse_1250: the ECO eco/cutoff16 (weight 0 from 16 binades below the row
# maximum) made in metal only on the release-1.2 base
# make eco-src and make eco-synth build the patched copy and its synthesis, make eco the patched layout;
# the base is only read. The ECO keeps the level's limits; its design file names the copy's RTL, bench, model
# and cases, and the patched layout is proved against the copy's synthesis and RTL.
include = ["signoff/bse_1250.limits.toml", "signoff/bse_shared.toml", "signoff/bse_supply.toml"]
design = "eco/cutoff16_1250.json"

[vars]
base = "build/pnr"
eco_dir = "build/eco/cutoff16"
copy = "build/eco_src/cutoff16"

[files]
synth = "$copy/synth/bse.v"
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
vars = { BSE_PERIOD_PS = "800", BSE_CORE_BUDGET_PS = "320", BSE_GATHER_BUDGET_PS = "400" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { BSE_PERIOD_PS = "800", BSE_CORE_BUDGET_PS = "320", BSE_GATHER_BUDGET_PS = "400" }

# Faults of the own checks, each aimed at the patched layout, its netlist or the patched copy
# Each build step damages a built file of the project's copy, named by a relative path (the steps refuse
# absolute paths and links that leave the copy). make -o keeps make from rebuilding what a check reads.
[[fault]]
name = "release_1_2_exponent_unit"
build = "cp rtl/bse_exp2.v build/eco_src/cutoff16/rtl/bse_exp2.v"
fails = "bench"

[[fault]]
name = "slvt_over_cap"
build = "python3 tests/faults/slvt_over_cap.py build/eco/cutoff16/bse_eco.v"
command = "make GRADE=1250 slvt-share NETLIST=build/eco/cutoff16/bse_eco.v"
says = "slvt_share: FAIL: SLVT is"
needs = ["build/eco/cutoff16/bse_eco.v"]

[[fault]]
name = "scan_input_cut"
build = "python3 tests/faults/cut_scan_input.py build/eco/cutoff16/bse_eco.v --chain 5"
command = "make GRADE=1250 scan-flush NETLIST=build/eco/cutoff16/bse_eco.v CHECKS_DIR=build/eco/cutoff16/1250/checks"
says = "is not connected, after"
needs = ["build/eco/cutoff16/bse_eco.v"]

[[fault]]
name = "index_valid_without_reset"
build = "python3 tests/faults/unreset_flop.py build/eco/cutoff16/bse_eco.v --port idx_valid"
command = "make GRADE=1250 xcheck NETLIST=build/eco/cutoff16/bse_eco.v CHECKS_DIR=build/eco/cutoff16/1250/checks CHECK_DESIGN=eco/cutoff16_1250.json"
says = "unknown control outputs"
needs = ["build/eco/cutoff16/bse_eco.v"]

[[fault]]
name = "late_estimate_write"
patch = "tests/faults/late_estimate_write_copy.patch"
command = "make GRADE=1250 latency-sim NETLIST=build/eco/cutoff16/bse_eco.v CHECKS_DIR=build/eco/cutoff16/1250/checks CHECK_DESIGN=eco/cutoff16_1250.json CHECK_BENCH_MODEL=build/eco_src/cutoff16/tb/bse_tb_model.sv"
says = "over the bound of 9"
needs = ["build/eco/cutoff16/bse_eco.v"]

# Routed layout, abstract and masks
[[fault]]
name = "m7_overflow_in_eco_route"
build = "python3 tests/faults/m7_overflow_in_route.py build/eco/cutoff16/2_route.log"
command = "python3 scripts/m7_overflow.py --log build/eco/cutoff16/2_route.log --reserved build/pnr/m7_reserved_tracks.txt"
says = "check M7 overflow: FAIL"
needs = ["build/eco/cutoff16/2_route.log"]
release = true

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/wire_on_reserved_track.py build/eco/cutoff16/bse_eco.def --net idx_valid"
command = "python3 scripts/check_reserved_tracks.py --def build/eco/cutoff16/bse_eco.def --reserved build/pnr/m7_reserved_tracks.txt --platform $FLOW_HOME/platforms/asap7"
says = "check M7 signal wires off the reserved tracks: FAIL"
needs = ["build/eco/cutoff16/bse_eco.def"]
release = true

[[fault]]
name = "abstract_track_closed"
build = "python3 tests/faults/close_reserved_track.py build/eco/cutoff16/1250/views/bse.lef"
command = "python3 scripts/check_abstract_tracks.py --lef build/eco/cutoff16/1250/views/bse.lef --reserved build/pnr/m7_reserved_tracks.txt --def build/eco/cutoff16/bse_eco.def --platform $FLOW_HOME/platforms/asap7"
says = "check reserved tracks open: FAIL"
needs = ["build/eco/cutoff16/1250/views/bse.lef", "build/eco/cutoff16/bse_eco.def"]
release = true

[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/connect_spare_output.py build/eco/cutoff16/bse_eco.def build/eco/cutoff16/bse_eco.v"
command = "make GRADE=1250 check-spares FINAL_DEF=build/eco/cutoff16/bse_eco.def FINAL_NETLIST=build/eco/cutoff16/bse_eco.v SPARES_USED=build/eco/cutoff16/used_spares.txt"
says = "check_spares: FAIL: unused spare output loaded"
needs = ["build/eco/cutoff16/bse_eco.def", "build/eco/cutoff16/bse_eco.v"]
release = true

[[fault]]
name = "front_end_mask_changed"
build = "make GRADE=1250 fault-damage-gds GDS=build/eco/cutoff16/bse_eco.gds"
command = "make GRADE=1250 -o build/eco/cutoff16/bse_eco.gds eco-masks ECO=eco/cutoff16.tcl"
says = "compare_masks: FAIL"
needs = ["build/eco/cutoff16/bse_eco.gds", "build/pnr/bse_final.gds"]
release = true
