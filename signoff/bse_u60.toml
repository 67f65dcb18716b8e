# Level bse_u60: level bse at 1.2 GHz on the derivative outline, laid out from the base's synthesis netlist
# into a layout folder of its own (build/u60/pnr)
include = ["signoff/bse_u60.limits.toml", "signoff/bse_shared.toml", "signoff/bse_u60_supply.toml"]
design = "design.json"

[files]
synth = "build/synth/bse.v"
def = "build/u60/pnr/bse_final.def"
gds = "build/u60/pnr/bse_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
# The grade's core period and core port budgets (ps), which the constraints read
vars = { BSE_PERIOD_PS = "833", BSE_CORE_BUDGET_PS = "333", BSE_GATHER_BUDGET_PS = "417" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { BSE_PERIOD_PS = "833", BSE_CORE_BUDGET_PS = "333", BSE_GATHER_BUDGET_PS = "417" }

# Faults of the own checks
# Each build step damages a built file of the project's copy, named by a relative path: the build folder is a
# link, and a path through it would reach the main build, so the steps refuse absolute paths and links that leave
# the copy. make -o keeps make from rebuilding the layout that a check reads, so the check judges the damaged file.
[[fault]]
name = "slvt_over_cap"
build = "python3 tests/faults/slvt_over_cap.py build/u60/pnr/2_place.v"
command = "make GRADE=u60 slvt-share NETLIST=build/u60/pnr/2_place.v"
says = "slvt_share: FAIL: SLVT is"
needs = ["build/u60/pnr/2_place.v"]

[[fault]]
name = "scan_input_cut"
build = "python3 tests/faults/cut_scan_input.py build/u60/pnr/2_place.v --chain 5"
command = "make GRADE=u60 scan-flush NETLIST=build/u60/pnr/2_place.v"
says = "is not connected, after"
needs = ["build/u60/pnr/2_place.v"]

[[fault]]
name = "index_valid_without_reset"
build = "python3 tests/faults/unreset_flop.py build/synth/bse.v --port idx_valid"
command = "make GRADE=u60 xcheck NETLIST=build/synth/bse.v"
says = "unknown control outputs"
needs = ["build/synth/bse.v"]

[[fault]]
name = "late_estimate_write"
patch = "tests/faults/late_estimate_write.patch"
command = "make GRADE=u60 latency-sim NETLIST=build/u60/pnr/2_place.v"
says = "over the bound of 9"
needs = ["build/u60/pnr/2_place.v"]

[[fault]]
name = "index_pin_on_west_edge"
build = "python3 tests/faults/pin_across_die.py build/u60/pnr/2_place.def --pin idx_valid"
command = "make GRADE=u60 -o build/u60/pnr/2_place.odb check-floorplan"
says = "check pin sides: FAIL"
needs = ["build/u60/pnr/2_place.def", "build/u60/pnr/1_floorplan.def"]

# Routed layout and abstract
[[fault]]
name = "m7_overflow_after_clock_tree"
build = "python3 tests/faults/m7_overflow_in_route.py build/u60/pnr/5_groute.log"
command = "python3 scripts/m7_overflow.py --log build/u60/pnr/5_groute.log --guide build/u60/pnr/5_groute.guide --def build/u60/pnr/5_groute.def --reserved build/u60/pnr/m7_reserved_tracks.txt --map build/u60/pnr/5_groute_congestion.png"
says = "check M7 overflow: FAIL"
needs = ["build/u60/pnr/5_groute.log", "build/u60/pnr/5_groute.guide", "build/u60/pnr/5_groute.def"]
release = true

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/wire_on_reserved_track.py build/u60/pnr/bse_final.def --net idx_valid"
command = "make GRADE=u60 -o build/u60/pnr/bse_final.def check-reserved-tracks"
says = "check M7 signal wires off the reserved tracks: FAIL"
needs = ["build/u60/pnr/bse_final.def"]
release = true

[[fault]]
name = "abstract_track_closed"
build = "python3 tests/faults/close_reserved_track.py build/u60/views/bse.lef"
command = "python3 scripts/check_abstract_tracks.py --lef build/u60/views/bse.lef --reserved build/u60/pnr/m7_reserved_tracks.txt --def build/u60/pnr/bse_final.def --platform $FLOW_HOME/platforms/asap7"
says = "check reserved tracks open: FAIL"
needs = ["build/u60/views/bse.lef", "build/u60/pnr/bse_final.def"]
release = true

[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/connect_spare_output.py build/u60/pnr/bse_final.def build/u60/pnr/bse_final.v"
command = "make GRADE=u60 -o build/u60/pnr/bse_final.def -o build/u60/pnr/bse_final.v check-spares"
says = "check_spares: FAIL: unused spare output loaded"
needs = ["build/u60/pnr/bse_final.def", "build/u60/pnr/bse_final.v"]
release = true
