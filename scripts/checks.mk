# Own checks: SLVT share, scan flush, four-state reset check, latency simulation

# Each check reads the netlist that is there and fails when it is missing; none rebuilds the flow.
# NETLIST=PATH runs a check on another netlist, such as the final one.

CHECKS_DIR = $(BUILD)/checks
SLVT_LIMIT_PCT = 32
ESTIMATE_LATENCY_BOUND = 9
SELECTION_LATENCY_BOUND = 9000
CHECK_TIMEOUT_S = 900

# Kit cell models, RVT only, and own SRAM models
STDCELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS = tb/models/fakeram7_64x256.v tb/models/fakeram_256x128.v
CELL_MODELS = $(addprefix $(STDCELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
    $(SRAM_MODELS)
RTL_MODELS = $(MODEL_FILES)

.PHONY: slvt-share scan-flush xcheck latency-sim latency-32

# SLVT share of the synthesized and placed netlists
slvt-share:
	for netlist in $(or $(NETLIST),$(SYNTH_NETLIST) $(PLACED_NETLIST)); do \
	    python3 scripts/slvt_share.py $$netlist --limit $(SLVT_LIMIT_PCT) || exit 1; \
	done

# Shift patterns through every scan chain of the placed netlist
scan-flush:
	rm -rf $(CHECKS_DIR)/scan_flush
	python3 scripts/scan_flush.py $(or $(NETLIST),$(PLACED_NETLIST)) --out $(CHECKS_DIR)/scan_flush \
	    --simulator '$(CHECK_SIM)' --bench tb/scan/scan_flush_tb.sv --models $(CELL_MODELS) --timeout $(CHECK_TIMEOUT_S)

# No unknown control output after the resets, in the RTL and the synthesized netlist
xcheck:
	rm -rf $(CHECKS_DIR)/xcheck
	python3 scripts/xcheck.py --netlist $(or $(NETLIST),$(SYNTH_NETLIST)) --out $(CHECKS_DIR)/xcheck $(if $(CHECK_DESIGN),--design $(CHECK_DESIGN)) \
	    --simulator '$(CHECK_SIM)' --bench tb/xcheck/xcheck_tb.sv --rtl-models $(RTL_MODELS) \
	    --cell-models $(CELL_MODELS) --timeout $(CHECK_TIMEOUT_S)

# Latency simulation, zero-delay: the netlist runs without SDF, and static timing covers the delays
# CHECK_DESIGN names another design file whose RTL the simulations compare with, and CHECK_BENCH_MODEL another
# bench model, such as those of an ECO's patched copy.
CHECK_DESIGN =
CHECK_BENCH_MODEL = tb/bse_tb_model.sv
LATENCY_SIM = python3 scripts/latency_sim.py --simulator '$(CHECK_SIM)' $(if $(CHECK_DESIGN),--design $(CHECK_DESIGN)) \
    --bench $(CHECK_BENCH_MODEL) tb/latency/latency_tb.sv --rtl-models $(RTL_MODELS) --cell-models $(CELL_MODELS) \
    --estimate-bound $(ESTIMATE_LATENCY_BOUND) --selection-bound $(SELECTION_LATENCY_BOUND) --timeout $(CHECK_TIMEOUT_S)

# Both latency bounds, in the RTL and the placed netlist
latency-sim:
	rm -rf $(CHECKS_DIR)/latency
	$(LATENCY_SIM) $(or $(NETLIST),$(PLACED_NETLIST)) --out $(CHECKS_DIR)/latency

# Both latency bounds at 32 lanes, on the RTL synthesized with LANES = 32 in a folder of its own
# The specification writes the last estimate at t0+9 at 32 lanes, so any other figure fails. No layout is
# built at 32 lanes, so the netlist is the synthesized one.
LANES32_DIR = $(BUILD)/lanes32
LANES32_ESTIMATE_CYCLES = 9

latency-32:
	$(MAKE) synth SYNTH_DIR=$(LANES32_DIR) LANES=32
	rm -rf $(CHECKS_DIR)/latency_32
	$(LATENCY_SIM) $(LANES32_DIR)/bse.v --lanes 32 --estimate-expected $(LANES32_ESTIMATE_CYCLES) \
	    --out $(CHECKS_DIR)/latency_32

# Spare cells of the final layout held to the plan
# SPARES_USED names the list of spares that ECO patches connected as logic; empty means none is used.
SPARES_USED =
SPARE_HALO_UM = 3.0
SPARE_BAR_UM = 25
SPARE_SHARE_MIN_PCT = 1
SPARE_SHARE_MAX_PCT = 3

.PHONY: check-spares

check-spares:
	python3 scripts/check_spares.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	    --halo $(SPARE_HALO_UM) --bar-um $(SPARE_BAR_UM) --share-min-pct $(SPARE_SHARE_MIN_PCT) \
	    --share-max-pct $(SPARE_SHARE_MAX_PCT) --platform $(PLATFORM_DIR)
