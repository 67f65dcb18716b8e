# bse hand-off views

VIEWS_DIR = $(BUILD)/views
VIEWS_SDC = constraints/views.sdc
VIEW_CORNERS = SS TT FF
VIEW_THREADS = 4
VIEW_SCRIPTS = flow/views.tcl flow/settings.tcl flow/corners.tcl $(VIEWS_SDC)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bse_$(corner).lib)
VIEW_FILES = $(VIEWS_DIR)/bse.gds $(VIEWS_DIR)/bse.lef $(VIEWS_DIR)/bse.v $(VIEWS_DIR)/bse.spef \
    $(VIEWS_DIR)/bse_func.sdc $(VIEWS_DIR)/bse_shift.sdc $(VIEW_LIBS)

.PHONY: views

# Collect the views and check the abstract and the timing views
views: $(VIEW_FILES)
	python3 scripts/check_abstract_tracks.py --lef $(VIEWS_DIR)/bse.lef --reserved $(PNR_DIR)/m7_reserved_tracks.txt \
	    --platform $(PLATFORM_DIR)
	python3 scripts/check_views.py --lef $(VIEWS_DIR)/bse.lef --work $(VIEWS_DIR)/check $(VIEW_LIBS)
	ls -l $(VIEW_FILES)

# Copy the layout, abstract, netlist and parasitics of the final stage
$(VIEWS_DIR)/bse.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bse.lef: $(FINAL_LEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bse.v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS_DIR)/bse.spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Copy the constraints of each mode
$(VIEWS_DIR)/bse_func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bse_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Write the timing view of one corner, in a session with only that corner's libraries
$(VIEWS_DIR)/bse_%.lib: $(PNR_DIR)/7_final.odb $(FINAL_SPEF) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)
	NUM_CORES=$(VIEW_THREADS) VIEW_CORNER=$* VIEW_DB=$(PNR_DIR)/7_final.odb VIEW_SPEF=$(FINAL_SPEF) \
	    VIEW_SDC=$(VIEWS_SDC) VIEW_LIB=$@ $(PNR_TIMEOUT) $(PNR) flow/views.tcl > $(VIEWS_DIR)/bse_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/bse_$*.log; exit 1; }
	grep '^views:' $(VIEWS_DIR)/bse_$*.log
