# Top level with four hardened stripes
export DESIGN_NAME = tnr_top
export DESIGN_NICKNAME = tnr_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HOOKS := $(PROJECT_DIR)/flow/hooks
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STRIPE_VIEWS ?= $(PROJECT_DIR)/build/tnr_stripe/early

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/tnr_top/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tnr_top_func.sdc

# SRAM views from the kit, the stripe's from its own run
TOP_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(SRAM_VIEWS)/lef/$(m).lef) $(STRIPE_VIEWS)/tnr_stripe.lef
export ADDITIONAL_GDS = $(foreach m,$(TOP_MACROS),$(SRAM_VIEWS)/gds/$(m).gds) $(wildcard $(STRIPE_VIEWS)/final.gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) $(STRIPE_VIEWS)/tnr_stripe_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) $(STRIPE_VIEWS)/tnr_stripe_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib) $(STRIPE_VIEWS)/tnr_stripe_typ.lib
export CORNERS = slow fast

# Floorplan: the RTL freeze outline. The stripes are 1,318.32 um tall, the
# band below them about 355 um (run T4 overflowed with 246 um). The height
# lets the grid's north-most VSS strap (centre 1,670 um, 28 um wide) fit
# under the core's north edge, so that it can carry the north VSS taps.
export DIE_AREA = 0 0 4600 1696
export CORE_AREA = 9.6 9.45 4590.4 1684.63
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/tnr_top/wire_rc.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export SCAN_EXCLUDE = *u_scan_clocks.* *bist_en_q*
export SCAN_NOT_LAST = *.stage1*

# Macros: stripes in a row from west to east, the SRAMs at the band's south
# side facing north
export MACRO_PLACEMENT_TCL = $(HOOKS)/top_macros.tcl
export TOP_STRIPE_CHANNEL = 30
export TOP_OFFSET_SRAM = u_offset.*
export TOP_WEIGHT_SRAM = u_weight.*
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(HOOKS)/cut_rows.tcl

# Power grid: TopMetal2 across the die, joined to the stripes' TopMetal1
export PDN_TCL = $(HOOKS)/top_pdn.tcl

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/top_pins.tcl
export PLACE_PINS_ARGS = -exclude top:* -min_distance 4 -min_distance_in_tracks

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Placement
export PLACE_DENSITY = 0.50
# Timing-driven, because the band over the offset SRAM is too thin for its
# logic: without it the logic drifted 800 um east of the capture flops and
# the path came back west (-1.75 ns at placement)
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS = 4

# SRAM read data captured at the macros' pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/capture_flops.tcl

# Clock roots on the centre line
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/clock_roots.tcl
export TOP_CLOCK_PORT = clk

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.1
# Setup repair aims 0.3 ns above the clock, as in the stripe. The stripes'
# scan outputs, idle in func but held to its port budget, carry hold delay
# sized at the fast corner that takes up to 2.5 ns at the slow one, and
# repaired to zero margin they ended at -0.003 ns in flat timing.
export SETUP_SLACK_MARGIN = 0.3
# Repair resizes and buffers but keeps the synthesized logic. With the
# fitted wire values the global-route repair rebuilt 1,159 logic cones, and
# the routed top's equivalence proof then found no register correspondence.
export SKIP_PIN_SWAP = 1
# Repair with headroom on slew and load: the first stripe sign-off found
# one net 6% over its load limit (318 fF against 300) and three pins over
# their slew limit once the routed layout was extracted.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HOOKS)/sram_clocks_off.tcl
export POST_CTS_TCL = $(HOOKS)/top_post_cts.tcl
export BLOCK_SDC = $(SDC_FILE)

# Diodes at the stripes' pins ahead of the route, with the layer reserve
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/tnr_top/stripe_diodes.tcl

export NUM_CORES = 8
export OR_SEED = 1
