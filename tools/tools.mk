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

# ECO stages on the base's routed database
ECO_TOOL_FILES = $(PROJECT_ROOT)/tools/eco_hooks.tcl
export ECO_HOOKS = $(PROJECT_ROOT)/tools/eco_hooks.tcl

define eco_stage
	STAGE=$(1) STAGE_DIR=$(abspath $(2)) ECO_NETLIST=$(abspath $(ECO_NETLIST)) $(LAYPNR) -exit $(PROJECT_ROOT)/flow/eco.tcl > $(2)/$(1).log 2>&1 \
	    || { tail -30 $(2)/$(1).log; exit 1; }
endef

$(ECO_TARGET_DB): $(ECO_TARGET_DIR)/inputs.sha
	$(call eco_stage,chains,$(ECO_TARGET_DIR))
	$(call eco_stage,target,$(ECO_TARGET_DIR))

$(ECO_PATCH_DB): $(ECO_PATCH_DIR)/inputs.sha
	$(call eco_stage,patch,$(ECO_PATCH_DIR))

$(ECO_FINAL_DB): $(ECO_FINAL_DIR)/inputs.sha
	$(call eco_stage,route,$(ECO_FINAL_DIR))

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

# hand-off views of the routed block: GDS, LEF abstract, netlists, SPEF and
# Liberty at the slow and fast corner, and the constraints of both modes as
# the top reads them
# Release 1.3's views come from the ECO'd layout.
HANDOFF_LAYOUT = $(ECO_FINAL_DIR)
HANDOFF_DIR = $(ECO_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_MODES = func shift
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# The sign-off extracts once with the kit's rules and reads the slow corner
# with 12% more wire capacitance and the fast one with 12% less.
SLOW_CAP_FACTOR = 1.12
FAST_CAP_FACTOR = 0.88

define timing_view
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB_FILES="$(3)" VIEW_SDC=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).$(1).sdc \
	VIEW_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).$(2).spef LAYOUT_THREADS=$(HANDOFF_THREADS) FINAL_DB=$(abspath $(ECO_FINAL_DB)) \
	$(call layout_stage,timing_view,$(HANDOFF_WORK))
	mv $(HANDOFF_WORK)/timing_view.log $(HANDOFF_WORK)/timing_view_$(1)_$(2).log
	mv $(HANDOFF_WORK)/$(DESIGN_NAME)_$(1)_$(2).lib $(HANDOFF_DIR)/
endef

.PHONY: handoff handoff-check
handoff: $(ECO_GDS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	cp $(ECO_GDS) $(HANDOFF_DIR)/
	for mode in $(HANDOFF_MODES); do \
	    tclsh $(PROJECT_ROOT)/scripts/handoff_sdc.tcl $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).$$mode.sdc \
	        $(HANDOFF_DIR)/$(DESIGN_NAME).$$mode.sdc || exit 1; \
	done
	FINAL_DB=$(abspath $(ECO_FINAL_DB)) LAYOUT_THREADS=$(HANDOFF_THREADS) $(call layout_stage,handoff,$(HANDOFF_WORK))
	python3 $(PROJECT_ROOT)/scripts/handoff_lef.py $(HANDOFF_WORK)/$(DESIGN_NAME).raw.lef \
	    $(HANDOFF_WORK)/supply_straps.txt $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	mv $(HANDOFF_WORK)/$(DESIGN_NAME).v $(HANDOFF_WORK)/$(DESIGN_NAME).supply.v $(HANDOFF_DIR)/
	SPEF_DEF=$(abspath $(HANDOFF_LAYOUT))/$(DESIGN_NAME).def RCX_RULES=$(RCX_RULES) SPEF_OUT=$(abspath $(HANDOFF_WORK))/nominal.spef \
	openroad -no_init -exit -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/spef_corner.py $(HANDOFF_WORK)/nominal.spef $(HANDOFF_DIR)/$(DESIGN_NAME).slow.spef $(SLOW_CAP_FACTOR)
	python3 $(PROJECT_ROOT)/scripts/spef_corner.py $(HANDOFF_WORK)/nominal.spef $(HANDOFF_DIR)/$(DESIGN_NAME).fast.spef $(FAST_CAP_FACTOR)
	$(call timing_view,func,slow,$(SLOW_LIB_FILES))
	$(call timing_view,func,fast,$(FAST_LIB_FILES))
	$(call timing_view,shift,slow,$(SLOW_LIB_FILES))
	$(call timing_view,shift,fast,$(FAST_LIB_FILES))
	$(MAKE) --no-print-directory handoff-check BUILD=$(BUILD)

# The views read back as the top reads them, beside the routed block's own
# timing of the same ports at the same corner.
HANDOFF_CHECK = $(HANDOFF_DIR)/check

define read_back
	READ_SIDE=$(1) READ_MODE=$(2) READ_CORNER=$(3) READ_LIBS="$(4)" READ_SDC=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).$(2).sdc \
	READ_DEF=$(abspath $(HANDOFF_LAYOUT))/$(DESIGN_NAME).def READ_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).$(3).spef \
	READ_LEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).lef READ_MODEL=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME)_$(2)_$(3).lib \
	READ_NETLIST=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).v READ_OUT=$(abspath $(HANDOFF_CHECK))/$(1)_$(2)_$(3).tsv \
	openroad -no_init -exit -threads $(HANDOFF_THREADS) $(PROJECT_ROOT)/scripts/read_back.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log; exit 1; }
endef

handoff-check:
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	python3 $(PROJECT_ROOT)/scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_WORK)/supply_straps.txt \
	    $(HANDOFF_DIR)/$(DESIGN_NAME).v > $(HANDOFF_CHECK)/abstract.txt || { cat $(HANDOFF_CHECK)/abstract.txt; exit 1; }
	$(call read_back,block,func,slow,$(SLOW_LIB_FILES))
	$(call read_back,model,func,slow,$(STDCELL_SLOW_LIB))
	$(call read_back,block,func,fast,$(FAST_LIB_FILES))
	$(call read_back,model,func,fast,$(firstword $(FAST_LIB_FILES)))
	$(call read_back,block,shift,slow,$(SLOW_LIB_FILES))
	$(call read_back,model,shift,slow,$(STDCELL_SLOW_LIB))
	$(call read_back,block,shift,fast,$(FAST_LIB_FILES))
	$(call read_back,model,shift,fast,$(firstword $(FAST_LIB_FILES)))
	python3 $(PROJECT_ROOT)/scripts/handoff_compare.py $(HANDOFF_CHECK) > $(HANDOFF_CHECK)/comparison.rst \
	    || { cat $(HANDOFF_CHECK)/comparison.rst; exit 1; }
	cat $(HANDOFF_CHECK)/abstract.txt $(HANDOFF_CHECK)/comparison.rst
