# bse metal-only ECO stage
#
# make eco ECO=ecos/NAME.tcl patches the routed base in $(ECO_BASE_DIR), routes only the nets that the patch
# touches and writes the layout, netlists, parasitics and GDS into build/eco/NAME. The base's folder is only
# read.

ECO =
ECO_NAME = $(basename $(notdir $(ECO)))
ECO_BASE_DIR = $(PNR_DIR)
# The ECO's folder stands beside the base's pnr folder.
ECO_DIR = $(patsubst %/,%,$(dir $(ECO_BASE_DIR)))/eco/$(ECO_NAME)
ECO_SCRIPTS = flow/eco.tcl flow/eco_patch.tcl flow/eco_route.tcl flow/eco_finish.tcl scripts/eco_def.py \
    scripts/eco_splice.py scripts/eco_compare.py
ECO_ENV = ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO) SDC_FILE=$(FUNC_SDC) \
    NUM_CORES=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS)
ECO_TIMEOUT = timeout 3600

.PHONY: eco

# Run one step of the stage with its log, print its main lines and its time
# $(1) step, $(2) command, $(3) log, $(4) lines to print
define eco_step
	@start=$$(date +%s.%N); \
	echo "eco: step $(1)"; \
	$(2) > $(ECO_DIR)/$(3) 2>&1 || { tail -n 30 $(ECO_DIR)/$(3); echo "eco: step $(1) failed, see $(ECO_DIR)/$(3)"; exit 1; }; \
	grep -E '$(4)' $(ECO_DIR)/$(3) || true; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "eco: step $(1) took %.1f s\n", end - start }' \
	    | tee -a $(ECO_DIR)/times.txt
endef

eco: $(ECO_SCRIPTS)
	@test -n "$(ECO)" || { echo "eco: name the patch, as in make eco ECO=ecos/NAME.tcl"; exit 1; }
	@test -f "$(ECO)" || { echo "eco: no patch $(ECO)"; exit 1; }
	@for file in $(ECO_BASE_DIR)/7_final.odb $(ECO_BASE_DIR)/bse_final.def $(ECO_BASE_DIR)/m7_reserved_tracks.txt; do \
	    test -f $$file || { echo "eco: no base layout $$file"; exit 1; }; \
	done
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@date +%s.%N > $(ECO_DIR)/start.txt

# Patch the base, list the spares used and the touched nets, and remove the touched nets' wires
	$(call eco_step,patch,$(ECO_ENV) $(ECO_TIMEOUT) $(PNR) flow/eco.tcl,1_patch.log,^eco: )

# Route the touched nets alone, every other net held as special wiring
	$(call eco_step,route,$(ECO_ENV) $(ECO_TIMEOUT) $(PNR) flow/eco_route.tcl,2_route.log,^eco_route: |GRT-0018|DRT-0199)

# Splice the routed nets into the patched layout
	$(call eco_step,splice,python3 scripts/eco_splice.py --patched $(ECO_DIR)/1_patched.def \
	    --routed $(ECO_DIR)/2_routed.def --touched $(ECO_DIR)/touched_nets.txt --out $(ECO_DIR)/bse_eco.def,3_splice.log,^eco_splice: [0-9])

# Compare everything but the touched nets with the base
	$(call eco_step,compare,python3 scripts/eco_compare.py --base $(ECO_BASE_DIR)/bse_final.def \
	    --eco $(ECO_DIR)/bse_eco.def --touched $(ECO_DIR)/touched_nets.txt,4_compare.log,^eco_compare: )

# Check that the new wires keep off the reserved M7 tracks
	$(call eco_step,reserved tracks,python3 scripts/check_reserved_tracks.py --def $(ECO_DIR)/bse_eco.def \
	    --reserved $(ECO_BASE_DIR)/m7_reserved_tracks.txt --platform $(PLATFORM_DIR),4_reserved_tracks.log,^check|passed)

# Check the routing, extract, time and write the netlists and parasitics; time the base alike
	$(call eco_step,finish,$(ECO_ENV) $(ECO_TIMEOUT) $(PNR) flow/eco_finish.tcl,5_finish.log,^eco(_finish)?: )
	$(call eco_step,base timing,$(ECO_ENV) ECO_BASE_TIMING=1 $(ECO_TIMEOUT) $(PNR) flow/eco_finish.tcl,5_base_timing.log,^eco_base: )

# Stream the GDS
	$(call eco_step,gds,$(PYTHON_KLAYOUT) scripts/stream_gds.py --def $(ECO_DIR)/bse_eco.def --platform $(PLATFORM_DIR) \
	    --top bse --out $(ECO_DIR)/bse_eco.gds,6_gds.log,^wrote|^black)

	@awk -v start=$$(cat $(ECO_DIR)/start.txt) -v end=$$(date +%s.%N) \
	    'BEGIN { printf "eco: round took %.1f s\n", end - start }' | tee -a $(ECO_DIR)/times.txt
	@echo "eco: $(ECO_NAME) done in $(ECO_DIR): bse_eco.def bse_eco.v bse_eco_full.v bse_eco.spef bse_eco.gds"

# The own checks of a patched layout: scan flush of its netlist, its spares with the patch's used spares
# judged as logic, and its wires off the reserved M7 tracks
.PHONY: eco-checks
eco-checks:
	@test -f $(ECO_DIR)/bse_eco.def || { echo "eco-checks: no patched layout in $(ECO_DIR); run make eco first"; exit 1; }
	$(MAKE) scan-flush NETLIST=$(ECO_DIR)/bse_eco.v CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) check-spares FINAL_DEF=$(ECO_DIR)/bse_eco.def FINAL_NETLIST=$(ECO_DIR)/bse_eco.v \
	    SPARES_USED=$(ECO_DIR)/used_spares.txt
	python3 scripts/check_reserved_tracks.py --def $(ECO_DIR)/bse_eco.def --reserved $(ECO_BASE_DIR)/m7_reserved_tracks.txt \
	    --platform $(PLATFORM_DIR)
