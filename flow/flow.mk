# bse physical flow stages

PNR_ENV = LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
    SHIFT_SDC_FILE=$(SHIFT_SDC)
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_TIMEOUT = timeout 3600
PICTURE_WIDTH = 300

FLOORPLAN_SCRIPTS = $(LAYOUT_SETTINGS) flow/libraries.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/crossings.tcl \
    flow/spares.tcl flow/pdn.tcl flow/tracks_m7.tcl flow/pins.tcl flow/ring_region.tcl flow/utilization.tcl
PLACE_SCRIPTS = $(LAYOUT_SETTINGS) flow/libraries.tcl flow/place.tcl flow/scan_procs.tcl flow/scan_stitch.tcl flow/utilization.tcl
GROUTE_SCRIPTS = $(LAYOUT_SETTINGS) flow/libraries.tcl flow/groute.tcl

.PHONY: die-size floorplan place groute picture sram-hold check-floorplan m7-overflow

# Run one stage of the place-and-route tool, keeping its log
# $(1) script, $(2) log
define pnr_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR_TIMEOUT) $(PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Size the die from the netlist
die-size: $(SYNTH_NETLIST)
	$(PNR_ENV) $(PNR) flow/die_size.tcl | grep '^die_size:'

# Floorplan: die, SRAMs, taps, power grid, M7 reservation, pins and scan flops
floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(PNR))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call pnr_stage,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)
	grep -E '^(floorplan: (core|[0-9])|m7:|scan_swap:|ring_region:)' $(PNR_DIR)/1_floorplan.log

# Placement: scan chains, timing-driven placement and repair at the slow corner
place: $(PLACED_DEF) $(PLACED_NETLIST)

$(PNR_DIR)/place.sha256: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) $(PLACE_SCRIPTS),$(PNR))

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.sha256
	$(call pnr_stage,flow/place.tcl,$(PNR_DIR)/2_place.log)
	grep -E '^(place: (core|[0-9]|scan|[0-9]+ port)|scan_stitch: [0-9]|worst slack|tns)' $(PNR_DIR)/2_place.log

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/2_place.odb
	cp $(PNR_DIR)/2_place.def $(PLACED_DEF)
	cp $(PNR_DIR)/2_place.v $(PLACED_NETLIST)

# First global route with the M7 reservation
groute: $(PNR_DIR)/3_groute.odb

$(PNR_DIR)/3_groute.odb: $(PNR_DIR)/2_place.odb $(GROUTE_SCRIPTS)
	$(call pnr_stage,flow/groute.tcl,$(PNR_DIR)/3_groute.log)

# Picture of the placement: SRAMs, and standard cells coloured by unit, drawn by KLayout from the DEF
picture: $(PNR_DIR)/2_place.png

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place.odb scripts/layout_picture.py
	$(PYTHON_KLAYOUT) scripts/layout_picture.py --def $(PNR_DIR)/2_place.def --platform $(PLATFORM_DIR) \
	    --width $(PICTURE_WIDTH) --out $@ > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }
	grep -E '^(synthesis cells|picture|wrote)' $(PNR_DIR)/picture.log

# Count the hold misses into the SRAMs at the fast corner
sram-hold: $(PNR_DIR)/2_place.odb flow/sram_hold.tcl
	$(call pnr_stage,flow/sram_hold.tcl,$(PNR_DIR)/2_place_sram_hold.log)
	grep '^sram_hold:' $(PNR_DIR)/2_place_sram_hold.log

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/2_place.def --floorplan $(PNR_DIR)/1_floorplan.def \
	    --reserved $(PNR_DIR)/m7_reserved_tracks.txt --settings $(LAYOUT_SETTINGS) --platform $(PLATFORM_DIR)

# Overflow per layer of the first global route, and its congestion map
m7-overflow: $(PNR_DIR)/3_groute.odb
	python3 scripts/m7_overflow.py --log $(PNR_DIR)/3_groute.log --guide $(PNR_DIR)/3_groute.guide \
	    --def $(PNR_DIR)/3_groute.def --reserved $(PNR_DIR)/m7_reserved_tracks.txt \
	    --map $(PNR_DIR)/3_groute_congestion.png

# Clock tree, repair after it, global and detailed routing, fill and the hand-off views
ROUTE_COMMON = $(LAYOUT_SETTINGS) flow/route_settings.tcl flow/corners.tcl flow/reports.tcl $(PNR_HOOKS)
CTS_SCRIPTS = $(ROUTE_COMMON) flow/cts.tcl flow/scan_procs.tcl flow/scan_restitch.tcl flow/sram_clock.tcl flow/port_clock.tcl flow/utilization.tcl

.PHONY: cts route-global route shift-hold hold-fast final clock-report check-reserved-tracks hand-off route-picture

# Clock tree: trees for clk and ring_clk, SRAM clock pins on the register tree, setup and hold repair
cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/2_place.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/2_place.odb $(FUNC_SDC) $(CTS_SCRIPTS),$(PNR))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.sha256
	$(call pnr_stage,flow/cts.tcl,$(PNR_DIR)/4_cts.log)
	grep -E '^cts: ' $(PNR_DIR)/4_cts.log

GLOBAL_SCRIPTS = $(ROUTE_COMMON) flow/route_global.tcl flow/utilization.tcl
DETAIL_SCRIPTS = $(ROUTE_COMMON) flow/route_detail.tcl
FINISH_SCRIPTS = $(ROUTE_COMMON) flow/finish_settings.tcl flow/finish.tcl flow/bumps.tcl flow/utilization.tcl
PYTHON_KLAYOUT = $(or $(PYTHON_EXE),/opt/eda/bin/python)
FINAL_NETLIST = $(PNR_DIR)/bse_final.v
FINAL_LEF = $(PNR_DIR)/bse.lef
FINAL_SPEF = $(PNR_DIR)/bse_final.spef

# Global route with the M7 reservation, repair on the global routes
route-global: $(PNR_DIR)/5_groute.odb

$(PNR_DIR)/route_global.sha256: $(PNR_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/4_cts.odb $(FUNC_SDC) $(GLOBAL_SCRIPTS),$(PNR))

$(PNR_DIR)/5_groute.odb: $(PNR_DIR)/route_global.sha256
	$(call pnr_stage,flow/route_global.tcl,$(PNR_DIR)/5_groute.log)
	grep -E '^groute' $(PNR_DIR)/5_groute.log
	python3 scripts/m7_overflow.py --log $(PNR_DIR)/5_groute.log --guide $(PNR_DIR)/5_groute.guide \
	    --def $(PNR_DIR)/5_groute.def --reserved $(PNR_DIR)/m7_reserved_tracks.txt --map $(PNR_DIR)/5_groute_congestion.png

# Detailed route with antenna repair, then repair on extracted wires; the global route must show no M7
# overflow, and the route stage refuses a setup miss beyond its limit
route: $(PNR_DIR)/6_route.odb

$(PNR_DIR)/route_detail.sha256: $(PNR_DIR)/5_groute.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/5_groute.odb $(FUNC_SDC) $(DETAIL_SCRIPTS),$(PNR))

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/route_detail.sha256
	$(call pnr_stage,flow/route_detail.tcl,$(PNR_DIR)/6_route.log)
	grep -E '^droute' $(PNR_DIR)/6_route.log

# Hold repair in the functional and shift modes together, on the routed design
SHIFT_SCRIPTS = $(ROUTE_COMMON) flow/shift_hold.tcl
shift-hold: $(PNR_DIR)/6_shift.odb

$(PNR_DIR)/shift_hold.sha256: $(PNR_DIR)/6_route.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/6_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(SHIFT_SCRIPTS),$(PNR))

$(PNR_DIR)/6_shift.odb: $(PNR_DIR)/shift_hold.sha256
	$(call pnr_stage,flow/shift_hold.tcl,$(PNR_DIR)/6_shift.log)
	grep -E '^shift' $(PNR_DIR)/6_shift.log

# Hold repair at the fast corner alone, as sign-off reads it, on the routed design
HOLD_FAST_SCRIPTS = $(ROUTE_COMMON) flow/hold_fast.tcl
hold-fast: $(PNR_DIR)/6_hold.odb

$(PNR_DIR)/hold_fast.sha256: $(PNR_DIR)/6_shift.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/6_shift.odb $(FUNC_SDC) $(SHIFT_SDC) $(HOLD_FAST_SCRIPTS),$(PNR))

$(PNR_DIR)/6_hold.odb: $(PNR_DIR)/hold_fast.sha256
	$(call pnr_stage,flow/hold_fast.tcl,$(PNR_DIR)/6_hold.log)
	grep -E '^hold-fast' $(PNR_DIR)/6_hold.log

# Leakage recovery: data-path SLVT and LVT cells to the next higher threshold where timing allows, on the
# routed design; the clock network, clock gates, SRAM clock buffers, port cells and spares are never swapped
LEAKAGE_SCRIPTS = $(ROUTE_COMMON) flow/leakage.tcl
.PHONY: leakage leakage-fault
leakage: $(PNR_DIR)/6_leak.odb

$(PNR_DIR)/leakage.sha256: $(PNR_DIR)/6_hold.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/6_hold.odb $(FUNC_SDC) $(SHIFT_SDC) $(LEAKAGE_SCRIPTS),$(PNR))

$(PNR_DIR)/6_leak.odb: $(PNR_DIR)/leakage.sha256
	$(call pnr_stage,flow/leakage.tcl,$(PNR_DIR)/6_leak.log)
	grep '^leakage:' $(PNR_DIR)/6_leak.log | grep -v '^leakage: kind '

# The stage's guard, seen failing: a clock tree buffer among the candidates must stop it
leakage-fault: $(PNR_DIR)/6_hold.odb
	! LEAKAGE_FAULT=clock $(PNR_ENV) $(PNR_TIMEOUT) $(PNR) flow/leakage.tcl > $(PNR_DIR)/6_leak_fault.log 2>&1
	grep 'refused to swap' $(PNR_DIR)/6_leak_fault.log

# Fill, extraction, final netlist, parasitics, abstract and supply analysis
final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_LEF) $(FINAL_SPEF)

$(PNR_DIR)/finish.sha256: $(PNR_DIR)/6_leak.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/6_leak.odb $(FUNC_SDC) $(FINISH_SCRIPTS),$(PNR))

$(PNR_DIR)/7_final.odb: $(PNR_DIR)/finish.sha256
	$(call pnr_stage,flow/finish.tcl,$(PNR_DIR)/7_final.log)
	grep -E '^final: ([A-Z]|[0-9])' $(PNR_DIR)/7_final.log
	grep -E 'IR drop|Worstcase voltage|Average' $(PNR_DIR)/7_final.log

$(FINAL_DEF): $(PNR_DIR)/7_final.odb
	cp $(PNR_DIR)/7_final.def $@

$(FINAL_NETLIST): $(PNR_DIR)/7_final.odb
	cp $(PNR_DIR)/7_final_logic.v $@

$(FINAL_SPEF): $(PNR_DIR)/7_final.odb
	cp $(PNR_DIR)/7_final.spef $@

# Abstract view: M7 open on the reserved tracks, the M8 and M9 straps of the final layout as supply pins
$(FINAL_LEF): $(PNR_DIR)/7_final.odb $(FINAL_DEF) scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --lef $(PNR_DIR)/7_final_raw.lef --reserved $(PNR_DIR)/m7_reserved_tracks.txt \
	    --def $(FINAL_DEF) --out $@

# GDS: the layout's wires with the kit's cell layouts, SRAMs as black boxes; every layer of it must be one of
# the kit's layer map, and the layer list is kept beside it
$(FINAL_GDS): $(FINAL_DEF) scripts/stream_gds.py scripts/check_gds_layers.py
	$(PYTHON_KLAYOUT) scripts/stream_gds.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --top bse --out $(basename $@).new.gds
	$(PYTHON_KLAYOUT) scripts/check_gds_layers.py --gds $(basename $@).new.gds --top bse --platform $(PLATFORM_DIR) \
	    > $(basename $@)_layers.txt || { cat $(basename $@)_layers.txt; exit 1; }
	tail -n 2 $(basename $@)_layers.txt
	mv $(basename $@).new.gds $@

# The layer list of the final GDS
.PHONY: check-gds-layers
check-gds-layers: $(FINAL_GDS)
	$(PYTHON_KLAYOUT) scripts/check_gds_layers.py --gds $(FINAL_GDS) --top bse --platform $(PLATFORM_DIR)

# Clock insertion and skew by group at SS and FF, on the stage named by CLOCK_STAGE
CLOCK_STAGE = 4_cts
CLOCK_PARASITICS = $(if $(filter 7_final,$(CLOCK_STAGE)),extracted,$(if $(filter 5_groute,$(CLOCK_STAGE)),global,placement))
clock-report: $(PNR_DIR)/$(CLOCK_STAGE).odb
	for corner in SS FF; do \
	    REPORT_DB=$(PNR_DIR)/$(CLOCK_STAGE).odb REPORT_CORNER=$$corner REPORT_PARASITICS=$(CLOCK_PARASITICS) \
	        $(PNR_ENV) $(PNR_TIMEOUT) $(PNR) flow/clock_report.tcl > $(PNR_DIR)/$(CLOCK_STAGE)_clock_$$corner.log 2>&1 \
	        || { tail -n 20 $(PNR_DIR)/$(CLOCK_STAGE)_clock_$$corner.log; exit 1; }; \
	    grep '^clock_report:' $(PNR_DIR)/$(CLOCK_STAGE)_clock_$$corner.log; \
	done

# Supply metal and signal wires off the reserved M7 tracks in the final layout
check-reserved-tracks: $(FINAL_DEF)
	python3 scripts/check_reserved_tracks.py --def $(FINAL_DEF) --reserved $(PNR_DIR)/m7_reserved_tracks.txt

# Views for the top-level owner
hand-off: final check-reserved-tracks

# Picture of the final layout in the same colours, wires left out
route-picture: $(PNR_DIR)/7_final.png

$(PNR_DIR)/7_final.png: $(FINAL_DEF) scripts/layout_picture.py
	$(PYTHON_KLAYOUT) scripts/layout_picture.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) \
	    --width $(PICTURE_WIDTH) --out $@ > $(PNR_DIR)/7_final_picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/7_final_picture.log; exit 1; }
	grep -E '^(synthesis cells|picture|wrote)' $(PNR_DIR)/7_final_picture.log

# Supply grid analysis of the floorplan (SRAMs only) or the placement, fed at the layout's bump points
GRID_STAGE = 1_floorplan
GRID_SCRIPTS = $(LAYOUT_SETTINGS) flow/route_settings.tcl flow/finish_settings.tcl flow/corners.tcl flow/bumps.tcl \
    flow/reports.tcl flow/grid_ir.tcl
.PHONY: grid-ir
grid-ir: $(PNR_DIR)/$(GRID_STAGE).odb
	GRID_DB=$(PNR_DIR)/$(GRID_STAGE).odb GRID_STAGE=$(GRID_STAGE) $(PNR_ENV) $(PNR_TIMEOUT) $(PNR) flow/grid_ir.tcl \
	    > $(PNR_DIR)/$(GRID_STAGE)_grid_ir.log 2>&1 || { tail -n 30 $(PNR_DIR)/$(GRID_STAGE)_grid_ir.log; exit 1; }
	grep -E '^grid_ir:|IR drop|Worstcase voltage|Average' $(PNR_DIR)/$(GRID_STAGE)_grid_ir.log

# The sign-off's supply points of each layout, written from the feed points of its final stage; the check
# fails unless the committed file equals them
SUPPLY_FILE_base = signoff/bse_supply.toml
SUPPLY_FILE_u60 = signoff/bse_u60_supply.toml
SUPPLY_TITLE_base = bse supply points of the base's layout (159.192 x 254.880 um), for levels bse and bse_1250
SUPPLY_TITLE_u60 = bse supply points of the derivative's layout (142.776 x 228.420 um), for level bse_u60
SUPPLY_POINTS = python3 scripts/supply_points.py --rail VDD=$(PNR_DIR)/7_final_VDD.vsrc --rail VSS=$(PNR_DIR)/7_final_VSS.vsrc \
    --title "$(SUPPLY_TITLE_$(LAYOUT))" --out $(SUPPLY_FILE_$(LAYOUT))
.PHONY: supply-points check-supply-points
supply-points: $(PNR_DIR)/7_final.odb
	$(SUPPLY_POINTS)

check-supply-points: $(PNR_DIR)/7_final.odb
	$(SUPPLY_POINTS) --check

# The chain rules on the final layout, whose chains the tree stage stitched again; make check-floorplan judges
# the placement's provisional order
.PHONY: check-chains-final
check-chains-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings $(LAYOUT_SETTINGS) --platform $(PLATFORM_DIR) \
	    --chains-only

# Measurements of a final layout: hold-repair cells by class, and the clock tree by level, the SRAM clock pins
# against their launching registers and the port registers against the mean, one session a corner
MEASURE_DIR = $(PNR_DIR)/measure
MEASURE_LABEL_base = base-3
MEASURE_LABEL_u60 = u60-3
MEASURE_LABEL = $(MEASURE_LABEL_$(LAYOUT))
.PHONY: hold-classes clock-levels
hold-classes: $(FINAL_NETLIST) $(FINAL_DEF)
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/hold_classes.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --label $(MEASURE_LABEL) \
	    --rst $(MEASURE_DIR)/hold_classes.rst

CLOCK_LEVEL_CORNERS = SS TT FF
clock-levels: $(PNR_DIR)/7_final.odb
	@mkdir -p $(MEASURE_DIR)/clock
	for corner in $(CLOCK_LEVEL_CORNERS); do \
	    REPORT_DB=$(PNR_DIR)/7_final.odb REPORT_CORNER=$$corner CLOCK_LEVELS_DIR=$(MEASURE_DIR)/clock \
	        $(PNR_ENV) $(PNR_TIMEOUT) $(PNR) flow/clock_levels.tcl > $(MEASURE_DIR)/clock_levels_$$corner.log 2>&1 \
	        || { tail -n 20 $(MEASURE_DIR)/clock_levels_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_levels.py --data $(MEASURE_DIR)/clock --levels $(MEASURE_DIR)/clock_levels.rst \
	    --offset $(MEASURE_DIR)/port_offset.rst --label "$(MEASURE_LABEL)" \
	    --source "$(MEASURE_LABEL): the final database in $(PNR_DIR), extracted wires, one session a corner (flow/clock_levels.tcl)"

# Power of the level's sign-off run by kind of cell, and leakage outside the SRAMs by threshold
.PHONY: power-kinds
power-kinds: $(FINAL_NETLIST) $(FINAL_DEF)
	python3 scripts/power_kinds.py --power $(BUILD)/signoff-full --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
	    --config $(SIGNOFF_CONFIG) --label $(LEVEL) --rst $(BUILD)/power_kinds.rst
