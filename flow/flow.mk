# bse physical flow stages

PNR_ENV = NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(PNR_THREADS)
PNR_TIMEOUT = timeout 3600
PICTURE_WIDTH = 700

FLOORPLAN_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
    flow/pdn.tcl flow/tracks_m7.tcl flow/pins.tcl flow/utilization.tcl
PLACE_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl flow/utilization.tcl
GROUTE_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/groute.tcl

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
	grep -E '^(floorplan: (core|[0-9])|m7:|scan_swap:)' $(PNR_DIR)/1_floorplan.log

# Placement: scan chains, timing-driven placement and repair at the slow corner
place: $(PLACED_DEF) $(PLACED_NETLIST)

$(PNR_DIR)/place.sha256: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) $(PLACE_SCRIPTS),$(PNR))

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.sha256
	$(call pnr_stage,flow/place.tcl,$(PNR_DIR)/2_place.log)
	grep -E '^(place: (core|[0-9]|scan)|scan_stitch: [0-9]|worst slack|tns)' $(PNR_DIR)/2_place.log

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/2_place.odb
	cp $(PNR_DIR)/2_place.def $(PLACED_DEF)
	cp $(PNR_DIR)/2_place.v $(PLACED_NETLIST)

# First global route with the M7 reservation
groute: $(PNR_DIR)/3_groute.odb

$(PNR_DIR)/3_groute.odb: $(PNR_DIR)/2_place.odb $(GROUTE_SCRIPTS)
	$(call pnr_stage,flow/groute.tcl,$(PNR_DIR)/3_groute.log)

# Picture of the placement, drawn by OpenROAD from the DEF
picture: $(PNR_DIR)/2_place.png

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PNR_TIMEOUT) openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	test -s $@

# Count the hold misses into the SRAMs at the fast corner
sram-hold: $(PNR_DIR)/2_place.odb flow/sram_hold.tcl
	$(call pnr_stage,flow/sram_hold.tcl,$(PNR_DIR)/2_place_sram_hold.log)
	grep '^sram_hold:' $(PNR_DIR)/2_place_sram_hold.log

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/2_place.def --floorplan $(PNR_DIR)/1_floorplan.def \
	    --reserved $(PNR_DIR)/m7_reserved_tracks.txt --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# Overflow per layer of the first global route, and its congestion map
m7-overflow: $(PNR_DIR)/3_groute.odb
	python3 scripts/m7_overflow.py --log $(PNR_DIR)/3_groute.log --guide $(PNR_DIR)/3_groute.guide \
	    --def $(PNR_DIR)/3_groute.def --reserved $(PNR_DIR)/m7_reserved_tracks.txt \
	    --map $(PNR_DIR)/3_groute_congestion.png
