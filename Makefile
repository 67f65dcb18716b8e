# bse build

# Level: empty GRADE for level bse at 1.2 GHz, GRADE=1250 for level bse_1250 at 1.25 GHz, GRADE=u60 for level
# bse_u60 at 1.2 GHz on the derivative outline. Levels bse and bse_1250 sign off one layout, the base, built into
# build/pnr; level bse_u60 signs off the derivative, laid out into build/u60/pnr from the base's synthesis
# netlist. Each level's sign-off runs, views and own checks go to a folder of its own (build/ for bse,
# build/1250/ for bse_1250, build/u60/ for bse_u60).
GRADE =
LEVEL = bse$(if $(GRADE),_$(GRADE))
BUILD = build$(if $(GRADE),/$(GRADE))
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
DESIGN_FILE := $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' $(SIGNOFF_CONFIG))

# The base is synthesized, placed and routed against the faster grade's constraints, whose core period and
# port budgets are the tighter ones; its stamps hold these variables. The derivative is placed and routed
# against its own level's constraints, from the same synthesis netlist. Each layout has its own folder, flow
# variables and settings file, and its stamps hold all three. The level's own variables time its views and
# its view checks.
BASE_BUILD = build
BASE_CONFIG = signoff/bse_1250.toml
LAYOUT = $(if $(filter u60,$(GRADE)),u60,base)
LAYOUT_CONFIG_base = $(BASE_CONFIG)
LAYOUT_CONFIG_u60 = signoff/bse_u60.toml
LAYOUT_DIR_base = $(BASE_BUILD)/pnr
LAYOUT_DIR_u60 = $(BASE_BUILD)/u60/pnr
LAYOUT_SETTINGS_base = flow/settings.tcl
LAYOUT_SETTINGS_u60 = flow/settings_u60.tcl
LAYOUT_CONFIG = $(LAYOUT_CONFIG_$(LAYOUT))
export LAYOUT_SETTINGS = $(LAYOUT_SETTINGS_$(LAYOUT))
SYNTH_VARS := $(shell python3 tools/grade.py vars $(BASE_CONFIG))
FLOW_VARS := $(shell python3 tools/grade.py vars $(LAYOUT_CONFIG))
LEVEL_VARS := $(shell python3 tools/grade.py vars $(SIGNOFF_CONFIG))
ifeq ($(DESIGN_FILE),)
$(error no design file in $(SIGNOFF_CONFIG))
endif
ifeq ($(SYNTH_VARS),)
$(error no constraint variables in $(BASE_CONFIG))
endif
ifeq ($(FLOW_VARS),)
$(error no constraint variables in $(LAYOUT_CONFIG))
endif
ifeq ($(LEVEL_VARS),)
$(error no constraint variables in $(SIGNOFF_CONFIG))
endif
$(foreach assignment,$(FLOW_VARS),$(eval export $(assignment)))
LEVEL_PERIOD_PS = $(patsubst BSE_PERIOD_PS=%,%,$(filter BSE_PERIOD_PS=%,$(LEVEL_VARS)))

SYNTH_DIR = $(BASE_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bse.v
PNR_DIR = $(LAYOUT_DIR_$(LAYOUT))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
MODEL_FILES = $(wildcard tb/models/*.v)

# Lane count, empty for the RTL's own
LANES =

.DELETE_ON_ERROR:
.PHONY: all rtl-lint model cases bench synth early equiv equiv-synth signoff-ci ci own-checks signoff check-grades FORCE

all: synth

include tools/tools.mk
include tools/checks.mk

# Read a field of the level's design file, lists as words
design = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_FILE)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES = $(call design,["files"])
BENCH_TOP = $(call design,["bench"]["top"])
BENCH_FILES = $(call design,["bench"]["files"])
PERIOD_NS = $(call design,["clocks"][0]["period_ns"])
BENCH_TIMESCALE = $(call design,["bench"]["timescale"])
BENCH_DEFINES = $(addprefix +define+,$(call design,["bench"]["defines"]))

# Record the hash of a stage's inputs and command; the file changes only when they do
# Stages depend on these files, so they redo on a change of content and never on dates alone. Each make writes
# its own temporary file and renames it in one step, so that two makes that read the same stamp side by side
# (the release run's layouts and its rehearsal patches) never remove each other's file.
define stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(3) $(FLOW_VARS)'; cat $(2); } | sha256sum | cut -d' ' -f1 > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

# Layouts that the flow leaves, unless its make include names others
PLACED_DEF ?= $(PNR_DIR)/bse_place.def
PLACED_NETLIST ?= $(PNR_DIR)/bse_place.v
FINAL_DEF ?= $(PNR_DIR)/bse_final.def
FINAL_GDS ?= $(PNR_DIR)/bse_final.gds

# Physical flow stages
-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk

# Own checks
include scripts/checks.mk

# Lint the RTL
rtl-lint:
	$(LINT) --top-module bse $(RTL_FILES) $(MODEL_FILES)

# Test the reference model
model:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Write the test cases again and compare them with the committed ones
cases:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# Run every bench run of design.json in the simulator
bench:
	rm -rf $(BUILD)/sim && mkdir -p $(BUILD)/sim
	$(VERILATOR) --timescale $(BENCH_TIMESCALE) --Mdir $(BUILD)/sim --top-module $(BENCH_TOP) -o bench $(BENCH_DEFINES) \
	    $(BENCH_FILES) $(RTL_FILES) $(MODEL_FILES) > $(BUILD)/sim/build.log 2>&1 || { tail -n 30 $(BUILD)/sim/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' > $(BUILD)/sim/runs.txt
	while read -r words; do \
	    echo "bench run: $$words"; \
	    $(BUILD)/sim/bench $$words +period_ns=$(PERIOD_NS) +verilator+quiet > $(BUILD)/sim/run.log 2>&1; \
	    grep -E '^(FIGURE|BENCH)' $(BUILD)/sim/run.log; \
	    grep -v '^- ' $(BUILD)/sim/run.log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; \
	    grep -Eq '^power checks: .* [1-9][0-9]* clock gates' $(BUILD)/sim/run.log || { echo 'clock gate check did not run'; exit 1; }; \
	done < $(BUILD)/sim/runs.txt

# Synthesize
synth: $(SYNTH_NETLIST)

# Every layout starts from this netlist, so synthesis always takes the base's constraint variables.
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(SYNTH_RUN) $(RTL_FILES))

$(SYNTH_DIR)/inputs.sha256 $(SYNTH_NETLIST): FLOW_VARS = $(SYNTH_VARS)
$(foreach assignment,$(SYNTH_VARS),$(eval $(SYNTH_DIR)/inputs.sha256 $(SYNTH_NETLIST): export $(assignment)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# Prove a netlist equal to the RTL
equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove,$(PLACED_NETLIST),$(BUILD)/equiv/placed)

equiv-synth: $(SYNTH_NETLIST)
	$(call prove,$(SYNTH_NETLIST),$(BUILD)/equiv/synth)

# Hold the constraints and taps of the placed design to the specification
early: $(PLACED_DEF)
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Check the lock, design.json, the bench, coverage and mutants
signoff-ci:
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Each grade's design file is design.json with the grade's core clock, written by tools/grade.py
GRADE_CONFIGS = signoff/bse_1250.toml
check-grades:
	for config in $(GRADE_CONFIGS); do \
	    level=$$(basename $$config .toml); \
	    python3 tools/grade.py design $$config design_$${level#bse_}.json --check || exit 1; \
	done

# Everything that CI runs: level bse in full up to the placed base, its spares held to the plan in the placed
# layout, for level bse_1250 its design file, lock, bench, coverage and mutants, and the placed base held to its
# constraints, and for level bse_u60 the derivative placed from the same synthesis netlist, proved equal to the
# RTL and held to its floorplan, spares and constraints. Each layout's floorplan check must fail on the other's
# settings.
U60_DIR = $(LAYOUT_DIR_u60)
ci: check-tools check-grades signoff-ci bench place equiv early check-floorplan latency-32
	$(MAKE) check-spares FINAL_DEF=$(PLACED_DEF) FINAL_NETLIST=$(PLACED_NETLIST)
	$(MAKE) GRADE=1250 signoff-ci early
	$(MAKE) GRADE=u60 place equiv check-floorplan early
	$(MAKE) GRADE=u60 check-spares FINAL_DEF=$(U60_DIR)/bse_place.def FINAL_NETLIST=$(U60_DIR)/bse_place.v
	$(MAKE) check-floorplan-swapped

# Each layout's floorplan check run on the other layout's settings: both must fail on the outline
.PHONY: check-floorplan-swapped
check-floorplan-swapped:
	for pair in base:u60 u60:base; do \
	    layout=$${pair%%:*}; other=$${pair#*:}; \
	    case $$layout in base) dir=$(LAYOUT_DIR_base);; u60) dir=$(LAYOUT_DIR_u60);; esac; \
	    case $$other in base) settings=$(LAYOUT_SETTINGS_base);; u60) settings=$(LAYOUT_SETTINGS_u60);; esac; \
	    python3 scripts/check_floorplan.py --def $$dir/2_place.def --floorplan $$dir/1_floorplan.def \
	        --reserved $$dir/m7_reserved_tracks.txt --settings $$settings --platform $(PLATFORM_DIR) \
	        > $$dir/check_floorplan_swapped.log 2>&1 && { echo "$$layout on $$settings: passed, expected a failure"; exit 1; }; \
	    grep -q '^check outline: FAIL' $$dir/check_floorplan_swapped.log \
	        || { tail -n 5 $$dir/check_floorplan_swapped.log; echo "$$layout on $$settings: no outline failure"; exit 1; }; \
	    echo "$$layout layout on $$settings: fails as expected"; grep ': FAIL' $$dir/check_floorplan_swapped.log; \
	done

# The project's own checks on the final layout; M7 overflow is checked in both global routes that the flow runs
own-checks: final
	$(MAKE) slvt-share scan-flush latency-sim xcheck NETLIST=$(FINAL_NETLIST)
	$(MAKE) check-floorplan check-chains-final check-reserved-tracks check-spares check-gds-layers check-supply-points
	$(MAKE) m7-overflow
	python3 scripts/m7_overflow.py --log $(PNR_DIR)/5_groute.log --guide $(PNR_DIR)/5_groute.guide \
	    --def $(PNR_DIR)/5_groute.def --reserved $(PNR_DIR)/m7_reserved_tracks.txt \
	    --map $(PNR_DIR)/5_groute_congestion.png
	$(MAKE) clock-report CLOCK_STAGE=4_cts

# Whole sign-off, outside CI, then the view checks and the own checks, which run even when the sign-off fails
# Eight jobs: signoff-18 at four jobs used at most 8.9 GB of the machine's 47 GB and left eleven cores idle. The view files are built first, since the release
# faults damage a copy of the abstract; the view checks compare the timing views with this sign-off run.
# RELEASE=1 runs the sign-off as a release (its release faults, and its figures held to runs/signoff.csv);
# RECORD=1 writes the run's figures to runs/signoff.csv.
SIGNOFF_FULL_THREADS = 8
RELEASE =
RECORD =
SIGNOFF_OPTIONS = $(if $(RELEASE),--release) $(if $(RECORD),--record)

signoff: final view-files
	status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_FULL_THREADS) $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff-full || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The fold of release 1.3's source patch: rtl/, model/, tb/ and tests/cases must equal release 1.3's patched
# copy, which is commit c81a826's tree with that commit's eco/cutoff16.patch applied and its cases written by the
# patched case generator. Prints every difference and fails on any.
FOLD_COMMIT = c81a826
FOLD_DIR = $(BASE_BUILD)/fold
FOLD_TREES = rtl model tb tests/cases
.PHONY: fold-check
fold-check:
	rm -rf $(FOLD_DIR) && mkdir -p $(FOLD_DIR)/copy
	git archive $(FOLD_COMMIT) rtl model tb eco/cutoff16.patch | tar -x -C $(FOLD_DIR)/copy
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FOLD_DIR)/copy < $(FOLD_DIR)/copy/eco/cutoff16.patch
	rm -rf $(FOLD_DIR)/copy/eco
	python3 $(FOLD_DIR)/copy/model/gen_cases.py --out $(FOLD_DIR)/copy/tests/cases > $(FOLD_DIR)/gen_cases.log
	status=0; \
	for tree in $(FOLD_TREES); do \
	    diff -r --exclude=__pycache__ $(FOLD_DIR)/copy/$$tree $$tree || status=1; \
	done; \
	files=$$(cd $(FOLD_DIR)/copy && find $(FOLD_TREES) -type f -not -path '*__pycache__*' | wc -l); \
	if test $$status = 0; then echo "fold-check: PASS: $$files files of $(FOLD_TREES) equal release 1.3's patched copy"; \
	else echo "fold-check: FAIL: $(FOLD_TREES) differ from release 1.3's patched copy"; fi; \
	exit $$status

# Release 2.2: base-3 and the derivative u60-3 built and held to their recorded final DEFs and netlists
# (flow/base-3.md5, flow/u60-3.md5); levels bse and bse_1250 signed off on base-3 and level bse_u60 on u60-3 as
# releases, one whole sign-off at a time, each with its views and own checks; the two ECO rehearsal patches run
# on base-3 with the metal-only checks. A level is signed off
# only on the layout that its record names. It fails if any step fails. Releases 2.0 and 2.1 are built by
# their commits (README, "Releases and the commits that build them"); release 1.3, an ECO on release 1.2's
# base, by commit c81a826, and its ECO's targets refuse any other base (flow/eco.mk).
BASE_MD5 = flow/base-3.md5
U60_MD5 = flow/u60-3.md5
RELEASE_GRADES = 1250
.PHONY: release check-base-3 check-u60-3 rehearsal
check-base-3: final
	sed 's| build/pnr/| $(LAYOUT_DIR_base)/|' $(BASE_MD5) | md5sum -c \
	    || { echo "check-base-3: FAIL: the base differs from base-3's record ($(BASE_MD5))"; exit 1; }
	echo "check-base-3: pass, the base's final DEF and netlist equal base-3's"

check-u60-3:
	$(MAKE) GRADE=u60 final
	sed 's| build/u60/pnr/| $(LAYOUT_DIR_u60)/|' $(U60_MD5) | md5sum -c \
	    || { echo "check-u60-3: FAIL: the derivative differs from u60-3's record ($(U60_MD5))"; exit 1; }
	echo "check-u60-3: pass, the derivative's final DEF and netlist equal u60-3's"

# The ECO rehearsal on the base: each patch made by the metal-only ECO stage with its own checks
# (rehearsal-patches), then the frozen, equivalence, LVS, DRC and timing checks of both levels' ECO
# configurations on each patch (rehearsal-signoffs), one sign-off run at a time
REHEARSAL_PATCHES = eco/ra_thresh_nand.tcl eco/rb_thresh_clone.tcl
REHEARSAL_CONFIGS = signoff/bse_1250_eco.toml signoff/bse_eco.toml
REHEARSAL_SIGNOFF_THREADS = 4
.PHONY: rehearsal-patches rehearsal-signoffs
rehearsal: check-base-3
	$(MAKE) rehearsal-patches
	$(MAKE) rehearsal-signoffs

rehearsal-patches: check-base-3
	status=0; \
	for patch in $(REHEARSAL_PATCHES); do \
	    $(MAKE) eco ECO=$$patch && $(MAKE) eco-checks ECO=$$patch || status=1; \
	done; \
	exit $$status

rehearsal-signoffs:
	status=0; \
	for patch in $(REHEARSAL_PATCHES); do \
	    name=$$(basename $$patch .tcl); \
	    test -f $(BASE_BUILD)/eco/$$name/bse_eco.def || { echo "rehearsal $$name: no patched layout"; status=1; continue; }; \
	    for config in $(REHEARSAL_CONFIGS); do \
	        level=$$(basename $$config .toml); \
	        log=$(BASE_BUILD)/eco/$$name/signoff-$${level%_eco}.log; \
	        $(SIGNOFF) run -j $(REHEARSAL_SIGNOFF_THREADS) $$config -D eco=$$name --only frozen,equiv,lvs,drc,timing \
	            --out $(BASE_BUILD)/eco/$$name/signoff-$${level%_eco} > $$log 2>&1 || status=1; \
	        verdict=$$(tail -n 1 $$log); echo "rehearsal $$name $${level%_eco}: $$verdict"; \
	        case "$$verdict" in "SIGNOFF PARTIAL"*failed*|"SIGNOFF PARTIAL"*open*) status=1;; "SIGNOFF PARTIAL"*) ;; *) status=1;; esac; \
	    done; \
	done; \
	exit $$status

# The release run. Synthesis first; then the two layouts side by side, each flow at its own pinned thread
# count and in its own folder, each held to its record. Then the three levels' whole sign-offs, one after the
# other, and beside them the rehearsal: its patches (the ECO stage writes only build/eco) and then its
# sign-off runs, each with --only and a folder of its own, one at a time. The logs of the layouts and of the
# rehearsal are release-base.log, release-u60.log and eco/rehearsal.log in the base's build folder.
release:
	$(MAKE) synth
	mkdir -p $(BASE_BUILD)/eco
	status=0; \
	$(MAKE) check-base-3 > $(BASE_BUILD)/release-base.log 2>&1 & base_job=$$!; \
	$(MAKE) check-u60-3 > $(BASE_BUILD)/release-u60.log 2>&1 & u60_job=$$!; \
	wait $$base_job; base_status=$$?; \
	wait $$u60_job; u60_status=$$?; \
	grep -E '^(check-base-3|check-u60-3|build/.*: (OK|FAILED))' $(BASE_BUILD)/release-base.log $(BASE_BUILD)/release-u60.log; \
	rehearsal_job=; \
	if test $$base_status = 0; then \
	    { $(MAKE) rehearsal-patches && $(MAKE) rehearsal-signoffs; } > $(BASE_BUILD)/eco/rehearsal.log 2>&1 & rehearsal_job=$$!; \
	    $(MAKE) signoff RELEASE=1 || status=1; \
	    for grade in $(RELEASE_GRADES); do \
	        $(MAKE) GRADE=$$grade signoff RELEASE=1 || status=1; \
	    done; \
	else \
	    echo "release: base-3 failed, see $(BASE_BUILD)/release-base.log"; tail -n 30 $(BASE_BUILD)/release-base.log; status=1; \
	fi; \
	if test $$u60_status = 0; then \
	    $(MAKE) GRADE=u60 signoff RELEASE=1 || status=1; \
	else \
	    echo "release: u60-3 failed, see $(BASE_BUILD)/release-u60.log"; tail -n 30 $(BASE_BUILD)/release-u60.log; status=1; \
	fi; \
	if test -n "$$rehearsal_job"; then \
	    wait $$rehearsal_job || status=1; \
	    grep -E '^(eco: |eco-checks|rehearsal )' $(BASE_BUILD)/eco/rehearsal.log | tail -n 60; \
	fi; \
	echo "release: exit $$status"; \
	exit $$status
