# bse metal-only ECO stage
#
# make eco ECO=eco/NAME.tcl patches the routed base in $(ECO_BASE_DIR), routes only the nets that the patch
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

.PHONY: eco eco-base-guard

# An ECO made for one base names that base's final files by their MD5 sums, and every target of the ECO
# refuses to run unless the base in $(ECO_BASE_DIR) is that one. Release 1.3's cutoff16 applies to release
# 1.2's base alone, which commit c81a826 builds; on a later base its patch would name cells and nets that the
# new synthesis has renumbered, and its source patch is already in rtl/, model/ and tb/.
ECO_BASE_MD5_cutoff16 = eco/base-1.2.md5
ECO_BASE_MD5 = $(ECO_BASE_MD5_$(ECO_NAME))

eco-base-guard:
	@if test -n "$(ECO_BASE_MD5)"; then \
	    sed 's| build/pnr/| $(ECO_BASE_DIR)/|' $(ECO_BASE_MD5) | md5sum --status -c 2> /dev/null || { \
	        echo "eco: $(ECO_NAME) applies only to the base of $(ECO_BASE_MD5) (release 1.2, built by commit c81a826);"; \
	        echo "eco: the base in $(ECO_BASE_DIR) is not that one, so $(ECO_NAME) is refused"; exit 1; }; \
	fi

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

eco: $(ECO_SCRIPTS) eco-base-guard
	@test -n "$(ECO)" || { echo "eco: name the patch, as in make eco ECO=eco/NAME.tcl"; exit 1; }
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
	@echo "eco: $(ECO_NAME) done in $(ECO_DIR): bse_eco.def bse_eco.v bse_eco_full.v bse_eco.spef bse_eco.odb bse_eco.gds"

# The own checks of a patched layout: scan flush of its netlist, its spares with the patch's used spares
# judged as logic, and its wires off the reserved M7 tracks. An ECO with a source patch adds the checks of a
# release on the patched netlist, with the copy's RTL and bench model: SLVT share, four-state reset check,
# both latency bounds; and the M7 overflow of the stage's global route and the comparison of the masks.
.PHONY: eco-checks
eco-checks: eco-base-guard
	@test -f $(ECO_DIR)/bse_eco.def || { echo "eco-checks: no patched layout in $(ECO_DIR); run make eco first"; exit 1; }
	$(MAKE) scan-flush NETLIST=$(ECO_DIR)/bse_eco.v CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) check-spares FINAL_DEF=$(ECO_DIR)/bse_eco.def FINAL_NETLIST=$(ECO_DIR)/bse_eco.v \
	    SPARES_USED=$(ECO_DIR)/used_spares.txt
	python3 scripts/check_reserved_tracks.py --def $(ECO_DIR)/bse_eco.def --reserved $(ECO_BASE_DIR)/m7_reserved_tracks.txt \
	    --platform $(PLATFORM_DIR)
	if test -f $(ECO_SOURCE_PATCH); then \
	    $(MAKE) slvt-share NETLIST=$(ECO_DIR)/bse_eco.v && \
	    $(MAKE) xcheck latency-sim NETLIST=$(ECO_DIR)/bse_eco.v CHECKS_DIR=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_DESIGN) \
	        CHECK_BENCH_MODEL=$(ECO_SRC_DIR)/tb/bse_tb_model.sv && \
	    $(MAKE) eco-m7-overflow eco-masks || exit 1; \
	fi

# M7 overflow in the stage's global route of the touched nets, every other net held as special wiring
.PHONY: eco-m7-overflow eco-masks
eco-m7-overflow:
	python3 scripts/m7_overflow.py --log $(ECO_DIR)/2_route.log --reserved $(ECO_BASE_DIR)/m7_reserved_tracks.txt

# The masks that the patch changes: the patched GDS against the base's, layer by layer; a front-end layer or
# the supply layers V7 to M9 changed fails
eco-masks:
	$(PYTHON_KLAYOUT) scripts/compare_masks.py --base $(ECO_BASE_DIR)/bse_final.gds --patched $(ECO_DIR)/bse_eco.gds \
	    --top bse --platform $(PLATFORM_DIR) --json $(ECO_DIR)/masks.json

# Source patch of an ECO that changes function
#
# eco/NAME.patch holds the ECO's changes of the RTL, the models, the bench and the case generator. make eco-src
# ECO=eco/NAME.tcl applies it to a copy of rtl/, model/ and tb/ in build/eco_src/NAME, runs the copy's model
# tests, writes the copy's cases and checks the ECO's design files, which name the copy (eco/NAME.json for
# level bse, eco/NAME_1250.json for level bse_1250). rtl/, model/, tb/ and tests/cases are only read, so that
# make rebuilds the frozen base from them.
ECO_SOURCE_PATCH = $(basename $(ECO)).patch
ECO_SRC_DIR = $(BASE_BUILD)/eco_src/$(ECO_NAME)
ECO_DESIGN = $(basename $(ECO))$(if $(GRADE),_$(GRADE)).json
ECO_SYNTH_DIR = $(ECO_SRC_DIR)/synth
ECO_LEVEL_DIR = $(ECO_DIR)$(if $(GRADE),/$(GRADE))

.PHONY: eco-src eco-synth eco-bench eco-case-on-base

eco-src: eco-base-guard
	@test -n "$(ECO)" || { echo "eco-src: name the patch, as in make eco-src ECO=eco/NAME.tcl"; exit 1; }
	@test -f $(ECO_SOURCE_PATCH) || { echo "eco-src: no source patch $(ECO_SOURCE_PATCH)"; exit 1; }
	rm -rf $(ECO_SRC_DIR)/rtl $(ECO_SRC_DIR)/model $(ECO_SRC_DIR)/tb $(ECO_SRC_DIR)/tests
	mkdir -p $(ECO_SRC_DIR)
	cp -r rtl model tb $(ECO_SRC_DIR)/
	rm -rf $(ECO_SRC_DIR)/model/__pycache__
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC_DIR) < $(ECO_SOURCE_PATCH)
	python3 -m unittest discover -s $(ECO_SRC_DIR)/model -p 'test_*.py'
	python3 $(ECO_SRC_DIR)/model/gen_cases.py --out $(ECO_SRC_DIR)/tests/cases
	python3 scripts/eco_design.py design.json $(ECO_SRC_DIR) $(basename $(ECO)).json --check
	python3 scripts/eco_design.py design_1250.json $(ECO_SRC_DIR) $(basename $(ECO))_1250.json --check

# Synthesize the copy's RTL as the base was synthesized: the netlist that the patched layout is proved against
eco-synth: eco-base-guard
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_FILE=$(basename $(ECO)).json

# Every bench run of the copy's design file, in the simulator
eco-bench: eco-base-guard
	$(MAKE) bench DESIGN_FILE=$(ECO_DESIGN) BUILD=$(ECO_SRC_DIR)$(if $(GRADE),/$(GRADE))

# The cases that the source patch adds, run by the copy's bench on the frozen RTL: the check passes only when
# the bench fails there at a mismatching index beat. ECO_CASE_DESIGN names the design file whose RTL it runs.
ECO_CASE_DESIGN = design.json
ECO_ON_BASE_DIR = $(ECO_SRC_DIR)/on_base
eco_json = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')

eco-case-on-base: eco-base-guard
	@test -f $(ECO_SRC_DIR)/tests/cases/index.txt || { echo "eco-case-on-base: no patched copy; run make eco-src first"; exit 1; }
	rm -rf $(ECO_ON_BASE_DIR) && mkdir -p $(ECO_ON_BASE_DIR)/cases $(ECO_ON_BASE_DIR)/sim
	awk 'NR == FNR { seen[$$1] = 1; next } /^\/\// || !($$1 in seen)' tests/cases/index.txt \
	    $(ECO_SRC_DIR)/tests/cases/index.txt > $(ECO_ON_BASE_DIR)/cases/index.txt
	for name in $$(grep -v '^//' $(ECO_ON_BASE_DIR)/cases/index.txt | cut -d' ' -f1); do \
	    cp $(ECO_SRC_DIR)/tests/cases/$$name.* $(ECO_ON_BASE_DIR)/cases/ || exit 1; \
	    echo "eco-case-on-base: new case $$name"; \
	done
	grep -qv '^//' $(ECO_ON_BASE_DIR)/cases/index.txt || { echo "eco-case-on-base: FAIL: the patch adds no case"; exit 1; }
	$(VERILATOR) --timescale $(BENCH_TIMESCALE) --Mdir $(ECO_ON_BASE_DIR)/sim --top-module $(BENCH_TOP) -o bench \
	    $(addprefix +define+,$(call eco_json,$(ECO_DESIGN),["bench"]["defines"])) \
	    $(call eco_json,$(ECO_DESIGN),["bench"]["files"]) $(call eco_json,$(ECO_CASE_DESIGN),["files"]) $(MODEL_FILES) \
	    > $(ECO_ON_BASE_DIR)/sim/build.log 2>&1 || { tail -n 30 $(ECO_ON_BASE_DIR)/sim/build.log; exit 1; }
	echo "eco-case-on-base: the bench of $(ECO_DESIGN) on the RTL of $(ECO_CASE_DESIGN)"
	$(ECO_ON_BASE_DIR)/sim/bench +test=cases +cases=$(ECO_ON_BASE_DIR)/cases +period_ns=$(PERIOD_NS) +verilator+quiet \
	    > $(ECO_ON_BASE_DIR)/run.log 2>&1 || true
	grep -E 'BENCH|index beat' $(ECO_ON_BASE_DIR)/run.log | head -n 5
	@if grep -v '^- ' $(ECO_ON_BASE_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "eco-case-on-base: FAIL: the new cases pass on the RTL of $(ECO_CASE_DESIGN)"; exit 1; \
	fi
	@grep -q 'BENCH FAIL.*index beat [0-9]*: expected' $(ECO_ON_BASE_DIR)/run.log || \
	    { echo "eco-case-on-base: FAIL: the bench stopped without a mismatching index beat"; exit 1; }
	@echo "eco-case-on-base: PASS: the new cases fail on the RTL of $(ECO_CASE_DESIGN) at a mismatching index beat"

# Timing views of the patched layout for the level (GRADE as for make views), from its ECO sign-off run
# The abstract is the base's: the patch moves no pin, and its M7 wires keep off the reserved tracks, which the
# abstract leaves open (make views checks both on the patched layout).
ECO_SIGNOFF_CONFIG = signoff/$(LEVEL)_$(ECO_NAME).toml
ECO_VIEW_VARS = VIEWS_DIR=$(ECO_LEVEL_DIR)/views VIEWS_SIGNOFF=$(ECO_LEVEL_DIR)/signoff FINAL_DEF=$(ECO_DIR)/bse_eco.def \
    FINAL_GDS=$(ECO_DIR)/bse_eco.gds FINAL_NETLIST=$(ECO_DIR)/bse_eco.v FINAL_SPEF=$(ECO_DIR)/bse_eco.spef \
    VIEW_DB=$(ECO_DIR)/bse_eco.odb SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)
.PHONY: eco-views eco-view-files
# make -o keeps the flow's rules from remaking the patched files from the base
ECO_VIEW_OLD = $(addprefix -o $(ECO_DIR)/,bse_eco.def bse_eco.gds bse_eco.v bse_eco.spef bse_eco.odb) -o $(FINAL_LEF)
eco-view-files: eco-base-guard
	$(MAKE) $(ECO_VIEW_OLD) view-files $(ECO_VIEW_VARS)

eco-views: eco-base-guard
	$(MAKE) $(ECO_VIEW_OLD) views $(ECO_VIEW_VARS)

# Damage a GDS in the project's copy for the mask comparison's fault: one shape on a front-end layer
.PHONY: fault-damage-gds
fault-damage-gds:
	$(PYTHON_KLAYOUT) tests/faults/damage_gds_layer.py $(GDS)

# Sign-off of the patched layout at the level (GRADE as for make signoff), then its views and their checks
# The view files come first, since the release faults damage a copy of the abstract.
.PHONY: eco-signoff eco-signoff-ci check-base
eco-signoff: eco-base-guard eco-view-files
	status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_FULL_THREADS) $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out $(ECO_LEVEL_DIR)/signoff || status=1; \
	$(MAKE) eco-views || status=1; \
	exit $$status

# The sign-off command's lock, design, bench, coverage and mutants on the level's ECO configuration, which
# need only the patched copy
eco-signoff-ci: eco-base-guard
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(ECO_SRC_DIR)/signoff-ci$(if $(GRADE),-$(GRADE))

# The rebuilt base must be release 1.2's, byte for byte: its final DEF and netlist against their MD5s
check-base:
	md5sum -c eco/base-1.2.md5

# Picture of the patch's new wiring: the touched nets' wires and the used spares in a window of the patched
# layout (scripts/eco_picture.py; a picture only, it checks nothing)
.PHONY: eco-picture
eco-picture:
	$(PYTHON_KLAYOUT) scripts/eco_picture.py --def $(ECO_DIR)/bse_eco.def --touched $(ECO_DIR)/touched_nets.txt \
	    --used $(ECO_DIR)/used_spares.txt --platform $(PLATFORM_DIR) --out $(ECO_DIR)/eco_picture.png
