# jijiga_fbc implementation flow

PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
include flow/eco_config.mk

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

# Each release after 1.1 is the routed block of the one before with an ECO:
# release 1.2 patches eco/1.2 into release 1.1's block, release 1.3 patches
# eco/1.3 into release 1.2's. rtl/ stays as release 1.1 froze it, so that
# every layout can be rebuilt. A release's RTL is a copy of rtl/ with the
# patches of its own and earlier releases applied in order. The present RTL
# is release 1.3's, and a layout anew (the default goal) starts from it.
ECO_RELEASE ?= 1.3
ECO_PATCH_DIRS_1.2 = eco/1.2
ECO_PATCH_DIRS_1.3 = eco/1.2 eco/1.3
ECO_BASE_DIR_1.2 = build/base/final
ECO_BASE_DIR_1.3 = build/eco-1.2/route

FROZEN_RTL_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
ECO_PATCHES = $(foreach dir,$(ECO_PATCH_DIRS_$(ECO_RELEASE)),$(sort $(wildcard $(PROJECT_ROOT)/$(dir)/*.patch)))
ECO_BUILD = build/eco-$(ECO_RELEASE)
ECO_SOURCE = $(ECO_BUILD)/source
ECO_RTL_FILES = $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/$(ECO_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
RTL_FILES ?= $(ECO_RTL_FILES)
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

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) FORCE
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

# ECO
# The base of release 1.2 is release 1.1's routed block, built from rtl/ and
# the flow as that release froze them (commit a9952a7), in a folder of its
# own. Each ECO synthesizes its release's RTL with the same settings and
# patches the change into the routed database of the release before.
BASE_BUILD = build/base
BASE_FINAL_DB = $(ECO_BASE_DIR_$(ECO_RELEASE))/$(DESIGN_NAME).odb
ECO_NETLIST = $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_TARGET_DIR = $(ECO_BUILD)/target
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_FINAL_DIR = $(ECO_BUILD)/route
ECO_TARGET_DB = $(ECO_TARGET_DIR)/target.odb
ECO_PATCH_DB = $(ECO_PATCH_DIR)/patch.odb
ECO_FINAL_DB = $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
ECO_GDS = $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_SCRIPTS = $(KIT_VIEWS) $(FAST_LIB_FILES) flow/config.mk flow/eco_config.mk flow/eco.tcl flow/eco_edits.tcl flow/scan.tcl
export BASE_DB = $(abspath $(BASE_FINAL_DB))
export ECO_TARGET = $(abspath $(ECO_TARGET_DB))
export PATCH_DB = $(abspath $(ECO_PATCH_DB))
export PATCH_CHANGES = $(abspath $(ECO_PATCH_DIR))/patch.changes

include tools/tools.mk

# a release's RTL (the present one unless ECO_RELEASE names another): a copy
# of rtl/ with the patches of eco/ applied in order
.PHONY: rtl
rtl: $(ECO_RTL_FILES)

$(ECO_RTL_FILES) &: $(FROZEN_RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done

.PHONY: base eco eco-1.2 eco-1.3 eco-synth eco-layout

base:
	$(MAKE) gds BUILD=$(BASE_BUILD) RTL_FILES="$(FROZEN_RTL_FILES)"

eco-1.2: base
	$(MAKE) eco-layout ECO_RELEASE=1.2

eco-1.3: eco-1.2
	$(MAKE) eco-layout ECO_RELEASE=1.3

eco: eco-$(ECO_RELEASE)

eco-synth: $(ECO_RTL_FILES)
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

eco-layout: eco-synth
	$(MAKE) $(ECO_GDS)

$(ECO_TARGET_DIR)/inputs.sha: FORCE
	$(call digest,$(BASE_FINAL_DB) $(ECO_NETLIST) $(ECO_SCRIPTS) $(ECO_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

$(ECO_PATCH_DIR)/inputs.sha: $(ECO_TARGET_DB) FORCE
	$(call digest,$(BASE_FINAL_DB) $(ECO_TARGET_DB) $(FUNC_SDC) $(ECO_SCRIPTS) $(ECO_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_PATCH_DB) FORCE
	$(call digest,$(ECO_PATCH_DB) $(FUNC_SDC) $(ECO_SCRIPTS) $(ECO_TOOL_FILES) $(LAYOUT_TOOL_FILES),$(LAYOUT_TOOL_VERSION))

$(ECO_GDS): $(ECO_FINAL_DB) scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def -rd out=$@ \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }

# GDS of the routed block with the kit's cells and SRAMs merged
KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(call view,gds,$(m).gds,sg13g2_sram))

$(FINAL_GDS): $(FINAL_DB) scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(FINAL_DIR)/$(DESIGN_NAME).def -rd out=$@ \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

# the whole sign-off on release 1.3's layout, the ECO'd block (about an hour,
# some 30 GB), then our own checks of the same layout
# Every check runs even when one before it failed. Each appends its exit
# status to the results file, and the last step lists them and fails if any
# check failed or left no status.
SIGNOFF ?= signoff
# extra options of the sign-off run, such as --record or --release
SIGNOFF_ARGS ?=
SIGNOFF_OUT = build/signoff/full
SIGNOFF_RESULTS = $(ECO_BUILD)/signoff.results
OWN_CHECKS = scan-shift reset-x-final tree-report check-floorplan test-enable-check
ECO_CHECKS = CHECKED_DIR=$(ECO_FINAL_DIR) CHECK_PLACE_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
    CHECK_FLOORPLAN_DEF=$(BASE_BUILD)/floorplan/floorplan.def

.PHONY: signoff
signoff: eco
	@rm -f $(SIGNOFF_RESULTS)
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); echo "sign-off $$?" >> $(SIGNOFF_RESULTS)
	for check in $(OWN_CHECKS); do $(MAKE) $$check $(ECO_CHECKS); echo "$$check $$?" >> $(SIGNOFF_RESULTS); done
	@awk '{ print ($$2 == 0 ? "pass  " : "FAIL  ") $$1; failed += $$2 != 0 } \
	    END { print (NR == 6 && !failed ? "signoff: all 6 checks passed" : "signoff: " failed + 6 - NR " of 6 checks failed"); exit NR != 6 || failed }' $(SIGNOFF_RESULTS)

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

# picture of the present release's ECO'd layout (doc/layout.png)
.PHONY: picture-eco
picture-eco: $(ECO_FINAL_DB)
	mkdir -p $(ECO_BUILD)/picture
	PICTURE_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def PICTURE_DIR=$(ECO_BUILD)/picture \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) scripts/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

# tests in the simulator
# They run on the present RTL; TEST_RTL_DIR=rtl runs them on release 1.1's.
.PHONY: bench unit reset-x tests ci
TEST_RTL_DIR ?= $(ECO_SOURCE)/rtl
TEST_RTL = $(if $(filter rtl,$(TEST_RTL_DIR)),,rtl)

bench: $(TEST_RTL)
	RTL_DIR=$(TEST_RTL_DIR) sh tests/run_bench.sh

unit: $(TEST_RTL)
	RTL_DIR=$(TEST_RTL_DIR) bash tests/unit_crossings.sh
	RTL_DIR=$(TEST_RTL_DIR) sh tests/unit_datapath.sh
	RTL_DIR=$(TEST_RTL_DIR) sh tests/unit_extremes.sh
	RTL_DIR=$(TEST_RTL_DIR) sh tests/unit_corners.sh
	RTL_DIR=$(TEST_RTL_DIR) sh tests/unit_tap_slots.sh
	RTL_DIR=$(TEST_RTL_DIR) sh tests/unit_angle.sh
	RTL_DIR=$(TEST_RTL_DIR) sh tests/unit_jacobi.sh
	RTL_DIR=$(TEST_RTL_DIR) sh tests/unit_normalize.sh

reset-x: $(TEST_RTL)
	RTL_DIR=$(TEST_RTL_DIR) NETLIST=$(if $(wildcard $(NETLIST)),$(NETLIST)) sh tests/reset_x.sh

# checks of the routed block; CHECKED_DIR names another routed layout
.PHONY: layout-checks scan-shift reset-x-final tree-report test-enable-check
CHECKED_DIR ?= $(FINAL_DIR)
CHECKED_DB = $(CHECKED_DIR)/$(DESIGN_NAME).odb
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v)

layout-checks: scan-shift reset-x-final tree-report test-enable-check

scan-shift: $(CHECKED_DB)
	NETLIST=$(CHECKED_DIR)/$(DESIGN_NAME).v sh tests/scan_shift.sh

reset-x-final: $(CHECKED_DB) $(TEST_RTL)
	RTL_DIR=$(TEST_RTL_DIR) NETLIST=$(CHECKED_DIR)/$(DESIGN_NAME).v sh tests/reset_x.sh

# clock trees of the routed block, per clock, against the specification
tree-report: $(CHECKED_DB)
	rm -f $(CHECKED_DIR)/tree.rpt
	TREE_DEF=$(CHECKED_DIR)/$(DESIGN_NAME).def TREE_REPORT=$(CHECKED_DIR)/tree.rpt \
	openroad -exit -no_init -threads $(THREADS) scripts/tree_report.tcl

# no enable logic hidden behind a clock gate that test_mode forces open in
# capture; release 1.1's layout fails it with 236 cells
test-enable-check: $(CHECKED_DB) $(TEST_RTL)
	cd scripts && python3 gate_cones.py --rtl $(abspath $(TEST_RTL_DIR)) --fail-hidden \
	    $(abspath $(CHECKED_DIR))/$(DESIGN_NAME).v $(KIT_MODELS)

tests: bench unit reset-x

# What every landing must pass: the sign-off's function checks, the own
# tests, the flow through placement with its equivalence proof, the early
# sign-off on the placed design and the floorplan check, then the routed
# block to GDS with the checks of the routed netlist and trees.
SIGNOFF_CI_OUT = build/signoff/ci

ci: tools-present rtl
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_CI_OUT)
	$(MAKE) tests
	$(MAKE) place
	$(MAKE) equivalence EQ_STAGE=place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) gds
	$(MAKE) layout-checks
