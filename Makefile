# jijiga_fbc implementation flow

PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk

THREADS ?= 8
export THREADS

# The kept lane count builds where sign-off looks; others beside it.
BUILD ?= build/$(DESIGN_NAME)$(if $(filter-out 2,$(LANES)),-lanes$(LANES))
SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
GROUTE_DIR = $(BUILD)/groute
CTS_DIR = $(BUILD)/cts
FINAL_DIR = $(BUILD)/final

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export RTL_FILES

NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB = $(PLACE_DIR)/place.odb
GROUTE_DB = $(GROUTE_DIR)/groute.odb
CTS_DB = $(CTS_DIR)/cts.odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
export NETLIST FLOORPLAN_DB PLACE_DB GROUTE_DB CTS_DB FINAL_DB

KIT_VIEWS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)
LAYOUT_SCRIPTS = $(KIT_VIEWS) flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/sram_outputs.tcl

.PHONY: all synth floorplan place groute cts route gds equivalence early check-floorplan picture clean FORCE

all: gds

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
groute: $(GROUTE_DB)
cts: $(CTS_DB)
route: $(FINAL_DB)
gds: $(FINAL_GDS)

# A stage's input digest is rewritten only when its content changes, so the
# stage runs again only then.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call digest,$(RTL_FILES) $(FUNC_SDC) $(SLOW_LIB_FILES) $(TECH_LEF) $(SYNTH_TOOL_FILES),LANES=$(LANES) $(SYNTH_TOOL_VERSION))

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call digest,$(NETLIST) $(FUNC_SDC) $(LAYOUT_SCRIPTS) $(LAYOUT_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call digest,$(FLOORPLAN_DB) $(FUNC_SDC) $(LAYOUT_SCRIPTS) $(LAYOUT_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

$(GROUTE_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call digest,$(PLACE_DB) $(FUNC_SDC) $(KIT_VIEWS) flow/config.mk flow/groute.tcl $(LAYOUT_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

$(CTS_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call digest,$(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(KIT_VIEWS) $(FAST_LIB_FILES) flow/config.mk flow/cts.tcl $(LAYOUT_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

$(FINAL_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call digest,$(CTS_DB) $(FUNC_SDC) $(KIT_VIEWS) $(FAST_LIB_FILES) flow/config.mk flow/groute.tcl flow/route.tcl $(LAYOUT_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

include tools/tools.mk

# GDS of the routed block with the kit's cells and SRAMs merged
KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(call view,gds,$(m).gds,sg13g2_sram))

$(FINAL_GDS): $(FINAL_DB) scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(FINAL_DIR)/$(DESIGN_NAME).def -rd out=$@ \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

# the whole sign-off on the routed block (about an hour, some 30 GB), then our
# own checks of the same layout
# Every check runs even when one before it failed. Each appends its exit
# status to the results file, and the last step lists them and fails if any
# check failed or left no status.
SIGNOFF ?= signoff
# extra options of the sign-off run, such as --record or --release
SIGNOFF_ARGS ?=
SIGNOFF_OUT = build/signoff/full
SIGNOFF_RESULTS = $(BUILD)/signoff.results

.PHONY: signoff
signoff: $(FINAL_GDS)
	@rm -f $(SIGNOFF_RESULTS)
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); echo "sign-off $$?" >> $(SIGNOFF_RESULTS)
	$(MAKE) scan-shift; echo "scan-shift $$?" >> $(SIGNOFF_RESULTS)
	$(MAKE) reset-x-final; echo "reset-x-final $$?" >> $(SIGNOFF_RESULTS)
	$(MAKE) tree-report; echo "tree-report $$?" >> $(SIGNOFF_RESULTS)
	$(MAKE) check-floorplan; echo "check-floorplan $$?" >> $(SIGNOFF_RESULTS)
	@awk '{ print ($$2 == 0 ? "pass  " : "FAIL  ") $$1; failed += $$2 != 0 } \
	    END { print (NR == 5 && !failed ? "signoff: all 5 checks passed" : "signoff: " failed + 5 - NR " of 5 checks failed"); exit NR != 5 || failed }' $(SIGNOFF_RESULTS)

# sign-off's early checks on the placed design
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACE_DIR)/place.def

# floorplan and scan targets
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DIR)/floorplan.def
CHECK_PLACE_DEF ?= $(PLACE_DIR)/place.def

check-floorplan: $(PLACE_DB)
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACE_DEF=$(CHECK_PLACE_DEF) \
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# pictures of the routed block and of global-route congestion
picture: $(FINAL_DB) $(GROUTE_DB)
	mkdir -p $(BUILD)/picture
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_DIR=$(BUILD)/picture \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }
	klayout -zz -r scripts/congestion_map.py -rd def=$(PLACE_DIR)/place.def -rd report=$(GROUTE_DIR)/congestion.rpt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(BUILD)/picture/congestion.png

clean:
	rm -rf $(BUILD)

# tests in the simulator
.PHONY: bench unit reset-x tests ci

bench:
	sh tests/run_bench.sh

unit:
	bash tests/unit_crossings.sh
	sh tests/unit_datapath.sh
	sh tests/unit_angle.sh
	sh tests/unit_jacobi.sh
	sh tests/unit_normalize.sh

reset-x:
	NETLIST=$(if $(wildcard $(NETLIST)),$(NETLIST)) sh tests/reset_x.sh

# checks of the routed block
.PHONY: layout-checks scan-shift reset-x-final tree-report

layout-checks: scan-shift reset-x-final tree-report

scan-shift: $(FINAL_DB)
	NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v sh tests/scan_shift.sh

reset-x-final: $(FINAL_DB)
	NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v sh tests/reset_x.sh

# clock trees of the routed block, per clock, against the specification
tree-report: $(FINAL_DB)
	rm -f $(FINAL_DIR)/tree.rpt
	TREE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def TREE_REPORT=$(FINAL_DIR)/tree.rpt \
	openroad -exit -no_init -threads $(THREADS) scripts/tree_report.tcl

tests: bench unit reset-x

# What every landing must pass: the sign-off's function checks, the own
# tests, the flow through placement with its equivalence proof, the early
# sign-off on the placed design and the floorplan check, then the routed
# block to GDS with the checks of the routed netlist and trees.
SIGNOFF_CI_OUT = build/signoff/ci

ci: tools-present
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_CI_OUT)
	$(MAKE) tests
	$(MAKE) place
	$(MAKE) equivalence EQ_STAGE=place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) gds
	$(MAKE) layout-checks
