# bse hand-off views

VIEWS_DIR = $(BUILD)/views
VIEWS_SDC = constraints/views.sdc
VIEW_CORNERS = SS TT FF
VIEW_THREADS = 4
VIEW_SCRIPTS = flow/views.tcl $(LAYOUT_SETTINGS) flow/corners.tcl $(VIEWS_SDC)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bse_$(corner).lib)
VIEW_FILES = $(VIEWS_DIR)/bse.gds $(VIEWS_DIR)/bse.lef $(VIEWS_DIR)/bse.v $(VIEWS_DIR)/bse.spef \
    $(VIEWS_DIR)/bse_func.sdc $(VIEWS_DIR)/bse_shift.sdc $(VIEW_LIBS)

# The whole sign-off run of the same layout, whose port timing and clock arrivals the timing views must match
VIEWS_SIGNOFF = $(BUILD)/signoff-full

.PHONY: views view-files

# Build the view files alone, without the checks that need the sign-off run
view-files: $(VIEW_FILES)

# Collect the views, check the abstract against the layout, and time each timing view in a top of its own
# against the sign-off; the sign-off run must come first, and a missing report fails the check
views: $(VIEW_FILES)
	python3 scripts/check_abstract_tracks.py --lef $(VIEWS_DIR)/bse.lef --reserved $(PNR_DIR)/m7_reserved_tracks.txt \
	    --def $(FINAL_DEF) --platform $(PLATFORM_DIR)
	python3 scripts/check_views.py --lef $(VIEWS_DIR)/bse.lef --work $(VIEWS_DIR)/check --signoff $(VIEWS_SIGNOFF) \
	    --layout $(FINAL_DEF) --platform $(PLATFORM_DIR) --period $(LEVEL_PERIOD_PS) $(VIEW_LIBS)
	ls -l $(VIEW_FILES)

# Copy the layout, netlist and parasitics of the final stage
$(VIEWS_DIR)/bse.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bse.v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit has one set of extraction rules, so one SPEF serves every corner: the SS, TT and FF views are all
# written from it, and the sign-off too extracts once for its three corners.
$(VIEWS_DIR)/bse.spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Copy the abstract: the reserved M7 tracks open, and the M8 and M9 straps of the final layout as supply pins
$(VIEWS_DIR)/bse.lef: $(FINAL_LEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Write the constraints of each mode: the grade's variables, then the constraints as the sign-off reads them
define view_sdc
	@mkdir -p $(VIEWS_DIR)
	{ echo "# $(LEVEL) $(2) mode constraints, written by make views: the grade's variables, then $(1)"; \
	  for assignment in $(LEVEL_VARS); do echo "set ::env($${assignment%%=*}) $${assignment#*=}"; done; \
	  cat $(1); } > $@
endef

$(VIEWS_DIR)/bse_func.sdc: $(FUNC_SDC) $(SIGNOFF_CONFIG)
	$(call view_sdc,$(FUNC_SDC),functional)

$(VIEWS_DIR)/bse_shift.sdc: $(SHIFT_SDC) $(SIGNOFF_CONFIG)
	$(call view_sdc,$(SHIFT_SDC),scan shift)

# Write the timing view of one corner, in a session with only that corner's libraries, timed with the level's
# own constraint variables
VIEW_DB = $(PNR_DIR)/7_final.odb

$(VIEWS_DIR)/bse_%.lib: $(VIEW_DB) $(FINAL_SPEF) $(VIEW_SCRIPTS) $(SIGNOFF_CONFIG)
	@mkdir -p $(VIEWS_DIR)
	$(LEVEL_VARS) NUM_CORES=$(VIEW_THREADS) VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(FINAL_SPEF) \
	    VIEW_SDC=$(VIEWS_SDC) VIEW_LIB=$@ $(PNR_TIMEOUT) $(PNR) flow/views.tcl > $(VIEWS_DIR)/bse_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/bse_$*.log; exit 1; }
	grep '^views:' $(VIEWS_DIR)/bse_$*.log

# The abstract against a reference abstract (REF_LEF), such as the one that release 1.3's commit builds:
# outline, pins (names, directions, layers, positions) and blockages must be equal
REF_LEF =
.PHONY: compare-abstract
compare-abstract: $(FINAL_LEF)
	@test -n "$(REF_LEF)" || { echo "compare-abstract: name the reference, as in make compare-abstract REF_LEF=FILE"; exit 1; }
	python3 scripts/compare_abstract.py --ref $(REF_LEF) --new $(FINAL_LEF)
