# Stripe partition
export DESIGN_NAME = tnr_stripe
export DESIGN_NICKNAME = tnr_stripe
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HOOKS := $(PROJECT_DIR)/flow/hooks
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/tnr_stripe/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tnr_stripe_func.sdc

# SRAM views, from the kit
STRIPE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(STRIPE_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(STRIPE_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(STRIPE_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(STRIPE_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(STRIPE_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
# The west column and its passage set the width. The height is the RTL
# freeze outline: the final cell area of run S5 (383,285 um2) and the
# macros (421,512 um2) fill 56% of a 1094.4 x 1311.66 um core (347 rows).
STRIPE_WIDTH ?= 1100.16
STRIPE_HEIGHT ?= 1318.32
STRIPE_MARGIN = 2.88
export DIE_AREA = 0 0 $(STRIPE_WIDTH) $(STRIPE_HEIGHT)
export CORE_AREA = $(STRIPE_MARGIN) $(STRIPE_MARGIN) \
  $(shell echo "$(STRIPE_WIDTH) - $(STRIPE_MARGIN)" | bc) $(shell echo "$(STRIPE_HEIGHT) - $(STRIPE_MARGIN)" | bc)
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export SCAN_EXCLUDE = *bist_en_q*
export SCAN_NOT_LAST = *.stage1*

# Macros: a column on the west side, found by master and instance path
export MACRO_PLACEMENT_TCL = $(HOOKS)/stripe_macros.tcl
export STRIPE_BANK0 = u_state.g_bank\[0\].*
export STRIPE_BANK1 = u_state.g_bank\[1\].*
export STRIPE_FEATURE = u_feature.*
export STRIPE_RAW = u_raw.*
export STRIPE_STATE_CHANNEL = 70
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(HOOKS)/cut_rows.tcl

# Power grid, supply pins on TopMetal1
export PDN_TCL = $(HOOKS)/stripe_pdn.tcl

# Pins, all on the south edge
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:* -min_distance 4 -min_distance_in_tracks

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS = 4

# SRAM read data captured at the macros' pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/capture_flops.tcl

# Clock tree: the cells' fanout limit of 8 binds the leaves
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.1
# Setup repair aims 0.3 ns above the clock, so that sign-off's extraction
# still leaves 3% of the period
export SETUP_SLACK_MARGIN = 0.3
# Repair with headroom on slew and load: the first stripe sign-off found
# one net 6% over its load limit (318 fF against 300) and three pins over
# their slew limit once the routed layout was extracted.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export BLOCK_SDC = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/route_layers.tcl

# Fill without decap cells, which break the kit's Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export NUM_CORES = 8
export OR_SEED = 1
