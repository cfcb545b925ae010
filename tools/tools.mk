# Synthesis, layout and equivalence tools, and the rules that run them.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTH_TOOL_FILES = $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_TOOL_FILES = $(PROJECT_ROOT)/flow/stages.tcl $(PROJECT_ROOT)/tools/route_hooks.tcl
export ROUTE_HOOKS = $(PROJECT_ROOT)/tools/route_hooks.tcl
LAYOUT_TOOL_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

STDCELL_SLOW_LIB = $(firstword $(SLOW_LIB_FILES))
SRAM_SLOW_LIBS = $(wordlist 2,$(words $(SLOW_LIB_FILES)),$(SLOW_LIB_FILES))
export STDCELL_SLOW_LIB SRAM_SLOW_LIBS

# synthesis
$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	TOP=$(DESIGN_NAME) SDC=$(FUNC_SDC) STAGES_DIR=$(abspath $(SYNTH_DIR))/stages \
	NETLIST=$(abspath $@).tmp STAT=$(abspath $(SYNTH_DIR))/stat.txt REPORT=$(abspath $(SYNTH_DIR))/report.txt \
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# layout stages
define layout_stage
	STAGE=$(1) STAGE_DIR=$(abspath $(2)) $(LAYPNR) -exit $(PROJECT_ROOT)/flow/stages.tcl > $(2)/$(1).log 2>&1 \
	    || { tail -30 $(2)/$(1).log; exit 1; }
endef

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	$(call layout_stage,floorplan,$(FLOORPLAN_DIR))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	$(call layout_stage,place,$(PLACE_DIR))

$(GROUTE_DB): $(GROUTE_DIR)/inputs.sha
	$(call layout_stage,groute,$(GROUTE_DIR))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	$(call layout_stage,cts,$(CTS_DIR))
	$(call layout_stage,shift_hold,$(CTS_DIR))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	$(call layout_stage,route,$(FINAL_DIR))

# Equivalence of the last layout netlist with the RTL. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below. Scan is held off and the
# scan outputs, which the RTL ties low, are taken off both sides. Where the
# RTL leaves a value unknown (a read past an array's end), any value passes.
# Both sides start from all four resets held for a few cycles of each clock.
EQ_DIR = $(realpath $(BUILD))/equivalence
EQ_CLOCKS = core_clk, rx_clk, tx_clk, cfg_clk
EQ_STAGE ?= groute

equivalence: $(BUILD)/$(EQ_STAGE)/$(EQ_STAGE).odb
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) -G LANES=$(LANES) --lib $(STDCELL_SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(BUILD)/$(EQ_STAGE)/$(EQ_STAGE).v > $(EQ_DIR)/in/net.v
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIB_FILES) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, rx_rst_n: 0, tx_rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# every tool the checks call must be on PATH
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy signoff openroad klayout python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# hand-off views of the routed block: LEF abstract, netlist, SPEF, GDS, the
# constraints of both modes and one Liberty view a corner, each written in a
# session of its own from constraints without the port driving cells, which
# a timing model would count into every arc
HANDOFF_DIR = $(BUILD)/handoff

.PHONY: handoff
handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(call layout_stage,handoff,$(HANDOFF_DIR))
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(HANDOFF_DIR)/view.sdc
	VIEW_CORNER=slow VIEW_LIB_FILES="$(SLOW_LIB_FILES)" VIEW_SDC=$(abspath $(HANDOFF_DIR))/view.sdc \
	$(call layout_stage,timing_view,$(HANDOFF_DIR))
	mv $(HANDOFF_DIR)/timing_view.log $(HANDOFF_DIR)/timing_view_slow.log
	VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIB_FILES)" VIEW_SDC=$(abspath $(HANDOFF_DIR))/view.sdc \
	$(call layout_stage,timing_view,$(HANDOFF_DIR))
	mv $(HANDOFF_DIR)/timing_view.log $(HANDOFF_DIR)/timing_view_fast.log
	cp $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/
