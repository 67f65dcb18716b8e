# bse tool commands

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Thread counts
SYNTH_THREADS = 8
PNR_THREADS = 8
EQCHECK_THREADS = 8
SIM_THREADS = 8

# Synthesis
# LVT and RVT only at first: SLVT is capped at 32% of the cells, so it is kept for the paths that need it.
SYNTH_VT = LVT RVT
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(or $(LANES),rtl) $(SYNTH_THREADS) "$(SYNTH_VT)" $(FUNC_SDC)

# Place and route, in batch
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
export NUM_CORES = $(PNR_THREADS)
export PLATFORM_DIR

# Simulator and linter
SIM = poppy
LINT = verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY tools/lint.vlt
VERILATOR = verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1"

# Equivalence
# The reference is the RTL as gatesyn reads it, with the scan outputs removed, since the RTL ties them low and
# the flow drives them from the chains.
EQCHECK = eqcheck
EQCHECK_BUDGET_S = 1800
# The flow's repair may take cells of every threshold voltage, so the checker reads all three.
EQCHECK_VT = LVT RVT SLVT
EQCHECK_LIBS = $(foreach vt,$(EQCHECK_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib)) $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib
EQCHECK_REF = $(SYNTH) ref --top bse $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out --remove-port scan_ring_out
EQCHECK_RUN = $(EQCHECK) --config

# Prove a netlist equal to the RTL, in a folder of its own
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs one folder below.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(EQCHECK_REF) -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	tclsh tools/eqcheck_netlist.tcl $(1) $(2)/in/net.v scan_out scan_ring_out
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	sed -e "s|LIBERTY_FILES|$(subst $(eval) ,$(comma) ,$(EQCHECK_LIBS))|" -e 's|THREADS|$(EQCHECK_THREADS)|' \
	    -e 's|BUDGET|$(EQCHECK_BUDGET_S)|' tools/eqcheck.job > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK_RUN) job.yaml
endef
comma = ,

# Sign-off
SIGNOFF_THREADS = 8
SIGNOFF = signoff

# Check that the machine has every tool
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck signoff verilator tclsh python3 sha256sum
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found: $(TOOL_COMMANDS)"
