include = ["signoff/bse_1250.limits.toml", "signoff/bse_shared.toml", "signoff/bse_supply.toml"]
design = "design_1250.json"

[files]
synth = "build/synth/bse.v"
def = "build/pnr/bse_final.def"
gds = "build/pnr/bse_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
# The grade's core period and core port budgets (ps), which the constraints read
vars = { BSE_PERIOD_PS = "800", BSE_CORE_BUDGET_PS = "320", BSE_GATHER_BUDGET_PS = "400" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { BSE_PERIOD_PS = "800", BSE_CORE_BUDGET_PS = "320", BSE_GATHER_BUDGET_PS = "400" }

# Faults of the own checks
# Each build step damages a built file of the project's copy, named by a relative path: the build folder is a
# link, and a path through it would reach the main build, so the steps refuse absolute paths and links that leave
# the copy. make -o keeps make from rebuilding the layout that a check reads, so the check judges the damaged file.
[[fault]]
name = "slvt_over_cap"
build = "python3 tests/faults/slvt_over_cap.py build/pnr/2_place.v"
command = "make GRADE=1250 slvt-share NETLIST=build/pnr/2_place.v"
says = "slvt_share: FAIL: SLVT is"
needs = ["build/pnr/2_place.v"]

[[fault]]
name = "scan_input_cut"
build = "python3 tests/faults/cut_scan_input.py build/pnr/2_place.v --chain 5"
command = "make GRADE=1250 scan-flush NETLIST=build/pnr/2_place.v"
says = "is not connected, after"
needs = ["build/pnr/2_place.v"]

[[fault]]
name = "index_valid_without_reset"
build = "python3 tests/faults/unreset_flop.py build/synth/bse.v --port idx_valid"
command = "make GRADE=1250 xcheck NETLIST=build/synth/bse.v"
says = "unknown control outputs"
needs = ["build/synth/bse.v"]

[[fault]]
name = "late_estimate_write"
patch = "tests/faults/late_estimate_write.patch"
command = "make GRADE=1250 latency-sim NETLIST=build/pnr/2_place.v"
says = "over the bound of 9"
needs = ["build/pnr/2_place.v"]

[[fault]]
name = "index_pin_on_west_edge"
build = "python3 tests/faults/pin_across_die.py build/pnr/2_place.def --pin idx_valid"
command = "make GRADE=1250 -o build/pnr/2_place.odb check-floorplan"
says = "check pin sides: FAIL"
needs = ["build/pnr/2_place.def", "build/pnr/1_floorplan.def"]

# Routed layout and abstract
[[fault]]
name = "m7_overflow_after_clock_tree"
build = "python3 tests/faults/m7_overflow_in_route.py build/pnr/5_groute.log"
command = "python3 scripts/m7_overflow.py --log build/pnr/5_groute.log --guide build/pnr/5_groute.guide --def build/pnr/5_groute.def --reserved build/pnr/m7_reserved_tracks.txt --map build/pnr/5_groute_congestion.png"
says = "check M7 overflow: FAIL"
needs = ["build/pnr/5_groute.log", "build/pnr/5_groute.guide", "build/pnr/5_groute.def"]
release = true

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/wire_on_reserved_track.py build/pnr/bse_final.def --net idx_valid"
command = "make GRADE=1250 -o build/pnr/bse_final.def check-reserved-tracks"
says = "check M7 signal wires off the reserved tracks: FAIL"
needs = ["build/pnr/bse_final.def"]
release = true

[[fault]]
name = "abstract_track_closed"
build = "python3 tests/faults/close_reserved_track.py build/1250/views/bse.lef"
command = "python3 scripts/check_abstract_tracks.py --lef build/1250/views/bse.lef --reserved build/pnr/m7_reserved_tracks.txt --def build/pnr/bse_final.def --platform $FLOW_HOME/platforms/asap7"
says = "check reserved tracks open: FAIL"
needs = ["build/1250/views/bse.lef", "build/pnr/bse_final.def"]
release = true

[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/connect_spare_output.py build/pnr/bse_final.def build/pnr/bse_final.v"
command = "make GRADE=1250 -o build/pnr/bse_final.def -o build/pnr/bse_final.v check-spares"
says = "check_spares: FAIL: unused spare output loaded"
needs = ["build/pnr/bse_final.def", "build/pnr/bse_final.v"]
release = true
