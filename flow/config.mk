# jijiga_fbc layout settings, by stage

# Layout results repeat exactly only at one thread count.
export LAYOUT_THREADS = 8

# design
export DESIGN_NAME = jijiga_fbc
export LANES ?= 2
export FUNC_SDC = $(PROJECT_ROOT)/constraints/jijiga_fbc.func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/jijiga_fbc.shift.sdc

# kit views, slow corner: the flow platform's where it has them, as sign-off
# reads them, else the PDK's
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(call view,lef,$(m).lef,sg13g2_sram))
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(call view,lib,$(m)_slow_1p08V_125C.lib,sg13g2_sram))
export SETRC_TCL = $(PLATFORM_DIR)/setRC.tcl

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 10
# The outline of release 1.1, sized from its netlist at 53% with the long
# side south (a limit for the top since). Empty sizes the core anew.
export DIE_OUTLINE = 2666.88 1787.94
export PLACE_SITE = CoreSite

# macros
export MACRO_HALO = 40
export MACRO_CORRIDOR = 400
export MIDDLE_ROW_SPREAD = 50
export MACRO_WEST_SPACE = 100
export TAP_CHANNEL = 120
export CHANNEL_J_SHARE = 0.6

# power grid
export PDN_CORE_PITCH = 75.6
export PDN_MACRO_PITCH = 30.24

# scan
export SCAN_FLOP = sg13g2_sdfrbpq_1
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_CHAINS = 8
export SCAN_LENGTH_SPREAD = 0.05
export SCAN_IN_DELAY = sg13g2_dlygate4sd3_1

# placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES = 1
export PORT_BUFFER = sg13g2_buf_4
export TIE_SEPARATION = 2
export SRAM_OUTPUT_REACH = 120
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_sdfbbp_1 \
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*

# global route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export GRT_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1

# fast corner, for hold and removal after the tree
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(call view,lib,$(m)_fast_1p32V_m55C.lib,sg13g2_sram))

# clock tree
export CTS_BUFFER_DISTANCE = 600
export CTS_CLUSTER_SIZE = 8
# The tree builder's bound leaves room for routing and derates: at 0.4 ns the
# routed core tree read 0.613 ns of skew at the slow corner, at 0.3 ns 0.535.
# After the refresh engine's rework 0.3 ns gave 0.660 and 0.25 ns 0.512, with
# the SRAM clock pins earliest; 0.2 ns gives 0.417.
export CTS_MAX_SKEW = 0.2
export CTS_ROOT_OFFSET = 40
export HOLD_SLACK_MARGIN = 0.1

# detailed route
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export ROUTE_THREADS = 8
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export ANTENNA_ROUNDS = 3
# The routed repair extracts as the sign-off does at its corners, with the
# nominal rules' capacitance scaled. On those wires the router read setup
# 0.09 ns worse than the sign-off on two layouts, so no setup margin is kept.
export ROUTED_SLOW_CAPACITANCE = 1.12
export ROUTED_FAST_CAPACITANCE = 0.88
export ROUTED_SETUP_MARGIN = 0
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
