# Synthesis (gatesyn), place and route (laypnr on OpenROAD-flow-scripts),
# equivalence (eqcheck). Included by the Makefile.

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(PROJECT)/build
# build is a link into /var/cache, whose target a new machine lacks
$(shell mkdir -p $$(readlink -f $(BUILD)))
SCRATCH ?= /var/cache/huai-tnr/flow
THREADS := 8

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

PNR_EXE := /usr/local/bin/laypnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SETRC := $(PLATFORM_DIR)/setRC.tcl

STRIPE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
macro_libs = $(foreach m,$(1),$(SRAM_VIEWS)/lib/$(m)_$(2).lib)
macro_lefs = $(foreach m,$(1),$(SRAM_VIEWS)/lef/$(m).lef)

# Slow corner for synthesis: cells first, macros last
STRIPE_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call macro_libs,$(STRIPE_MACROS),slow_1p08V_125C)
STRIPE_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call macro_libs,$(STRIPE_MACROS),fast_1p32V_m55C)
TOP_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call macro_libs,$(TOP_MACROS),slow_1p08V_125C)
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(STRIPE_VIEWS)/tnr_stripe.lef

# Sources and constraints
STRIPE_RTL ?= $(wildcard $(PROJECT)/rtl/common/*.sv) $(wildcard $(PROJECT)/rtl/test/*.sv) $(wildcard $(PROJECT)/rtl/stripe/*.sv)
TOP_RTL ?= $(wildcard $(PROJECT)/rtl/*/*.sv)
constraint = $(firstword $(wildcard $(PROJECT)/constraints/$(1)_func.sdc) $(SCRATCH)/$(1).sdc)
STRIPE_SDC ?= $(call constraint,tnr_stripe)
TOP_SDC ?= $(call constraint,tnr_top)

# Synthesis
$(BUILD)/tnr_stripe/synth.v: $(STRIPE_RTL) $(STRIPE_SDC) $(PROJECT)/tools/synth.tcl
	mkdir -p $(@D)
	cp $(STRIPE_SDC) $(@D)/synth.sdc
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) gatesyn $(PROJECT)/tools/synth.tcl \
	  tnr_stripe $(@D) $(STRIPE_SDC) "$(STRIPE_SLOW_LIBS)" "$(STRIPE_RTL)" > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^registers|^area' $(@D)/synth.log

$(BUILD)/tnr_top/synth.v: $(TOP_RTL) $(TOP_SDC) $(PROJECT)/tools/synth.tcl
	mkdir -p $(@D)
	cp $(TOP_SDC) $(@D)/synth.sdc
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) gatesyn $(PROJECT)/tools/synth.tcl \
	  tnr_top $(@D) $(TOP_SDC) "$(TOP_SLOW_LIBS)" "$(TOP_RTL)" tnr_stripe > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^registers|^area' $(@D)/synth.log

# Place and route on the stock flow
# The netlist and SDC go in as the flow's synthesis results; -o keeps make
# from running its own synthesis over them.
orfs_results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth.v SDC_FILE=$(BUILD)/$(1)/flow.sdc \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

# Seed the flow's results with the netlist, then run to a stage. Under -o
# make does not follow changes of these two files, and the flow does not
# follow its settings and hooks, so the checksums of all of them (and of
# any views given as a second argument) are kept beside the results, and a
# change of content starts the flow's folder afresh. A copy or a checkout
# moves dates without changing content, so dates are not used.
orfs_inputs = $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/flow.sdc $(PROJECT)/flow/$(1)/config.mk \
  $(sort $(wildcard $(PROJECT)/flow/hooks/*.tcl) $(wildcard $(PROJECT)/flow/$(1)/*.tcl)) $(2)
orfs_seed = cd $(PROJECT) && sha256sum $(patsubst $(PROJECT)/%,%,$(call orfs_inputs,$(1),$(2))) > $(BUILD)/$(1)/inputs.sha256 && \
  { cmp -s $(BUILD)/$(1)/inputs.sha256 $(BUILD)/$(1)/orfs/inputs.sha256 || \
    { test ! -d $(BUILD)/$(1)/orfs || echo "$(1): inputs changed, flow started afresh"; rm -rf $(BUILD)/$(1)/orfs; }; } && \
  mkdir -p $(call orfs_results,$(1)) && \
  mv $(BUILD)/$(1)/inputs.sha256 $(BUILD)/$(1)/orfs/inputs.sha256 && \
  cp -p $(BUILD)/$(1)/synth.v $(call orfs_results,$(1))/1_2_yosys.v && \
  cp -p $(BUILD)/$(1)/flow.sdc $(call orfs_results,$(1))/1_2_yosys.sdc

# The layout's SDC leaves scan_en and test_mode free: hold repair then sees
# the shift paths, and repair buffers both nets, which it leaves alone under
# case analysis. The modes' own files hold them.
# A design's flow/NAME/layout.sdc is added at the end, after the port list
# lines (set capture_*_ports) of its capture constraints, which it shares;
# all three lists must be there.
$(BUILD)/%/flow.sdc: $(BUILD)/%/synth.v
	grep -v 'set_case_analysis.*\(scan_en\|test_mode\)' $(BUILD)/$*/synth.sdc > $@
	if test -f $(PROJECT)/flow/$*/layout.sdc; then \
	  grep '^set capture_[a-z]*_ports ' $(PROJECT)/constraints/$*_capture.sdc >> $@ && \
	  test $$(grep -c '^set capture_[a-z]*_ports ' $@) -eq 3 && \
	  cat $(PROJECT)/flow/$*/layout.sdc >> $@; fi
$(BUILD)/tnr_top/flow.sdc: $(PROJECT)/flow/tnr_top/layout.sdc $(PROJECT)/constraints/tnr_top_capture.sdc

# The final database, DEF, GDS and SPEF of a results folder, as
# build/NAME/final.* or under the name given third
take_final = cp $(2)/6_final.odb $(BUILD)/$(1)/$(or $(3),final).odb && cp $(2)/6_final.gds $(BUILD)/$(1)/$(or $(3),final).gds && \
  cp $(2)/6_final.spef $(BUILD)/$(1)/$(or $(3),final).spef && \
  ODB_FILE=$(BUILD)/$(1)/$(or $(3),final).odb DEF_FILE=$(BUILD)/$(1)/$(or $(3),final).def \
  $(PNR_EXE) -exit -no_init $(PROJECT)/flow/scripts/write_def.tcl > $(BUILD)/$(1)/$(or $(3),final).def.log 2>&1

# Copy a stage's database to build/NAME/STAGE.odb and .def
save_stage = cp $(call orfs_results,$(1))/$(2).odb $(BUILD)/$(1)/$(3).odb && \
  ODB_FILE=$(BUILD)/$(1)/$(3).odb DEF_FILE=$(BUILD)/$(1)/$(3).def \
  $(PNR_EXE) -exit -no_init $(PROJECT)/flow/scripts/write_def.tcl > $(BUILD)/$(1)/$(3).def.log 2>&1

# Timing of a saved stage in func, both corners
report_stage = ODB_FILE=$(BUILD)/$(1)/$(2).odb SDC_FILE=$(BUILD)/$(1)/synth.sdc \
  LIBS_SLOW="$($(3)_SLOW_LIBS)" LIBS_FAST="$($(3)_FAST_LIBS)" SETRC=$(SETRC) PROPAGATED=$(4) PARASITICS=$(5) \
  REPORT=$(BUILD)/$(1)/$(2).slack $(PNR_EXE) -exit -no_init -threads $(THREADS) \
  $(PROJECT)/flow/scripts/report_timing.tcl > $(BUILD)/$(1)/$(2).timing.rpt 2>&1

# Picture of a saved stage (the router draws none)
image_stage = QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$($(3)_LEFS)" \
  IMAGE_DEF=$(BUILD)/$(1)/$(2).def IMAGE_PNG=$(BUILD)/$(1)/$(2).png \
  openroad -no_init -exit $(PROJECT)/flow/scripts/layout_image.tcl > $(BUILD)/$(1)/$(2).png.log 2>&1

# Picture of a global route from its guides, with the gcells over capacity
orfs_reports = $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base
route_image = python3 $(PROJECT)/flow/scripts/route_image.py $(call orfs_results,$(1))/route.guide \
  $(call orfs_reports,$(1))/congestion_post_recover_power.rpt $(BUILD)/$(1)/global_routed.def $($(2)_LEFS) \
  -o $(BUILD)/$(1)/global_routed.route.png

.PHONY: tools-synth-stripe tools-place-stripe tools-route-stripe tools-synth-top tools-place-top
tools-synth-stripe: $(BUILD)/tnr_stripe/synth.v

tools-place-stripe: $(BUILD)/tnr_stripe/synth.v $(BUILD)/tnr_stripe/flow.sdc
	$(call orfs_seed,tnr_stripe)
	$(call ORFS,tnr_stripe) floorplan
	$(call save_stage,tnr_stripe,2_floorplan,floorplan)
	$(call ORFS,tnr_stripe) place
	$(call save_stage,tnr_stripe,3_3_place_gp,global_placed)
	$(call save_stage,tnr_stripe,3_place,placed)
	$(call report_stage,tnr_stripe,placed,STRIPE,0,-placement)
	cat $(BUILD)/tnr_stripe/placed.slack
	-$(call image_stage,tnr_stripe,placed,STRIPE)

tools-route-stripe: tools-place-stripe
	$(call ORFS,tnr_stripe) cts
	$(call save_stage,tnr_stripe,4_cts,cts)
	$(call report_stage,tnr_stripe,cts,STRIPE,1,-placement)
	cat $(BUILD)/tnr_stripe/cts.slack
	$(call ORFS,tnr_stripe) grt
	$(call save_stage,tnr_stripe,5_1_grt,global_routed)
	$(call report_stage,tnr_stripe,global_routed,STRIPE,1,-global_routing)
	cat $(BUILD)/tnr_stripe/global_routed.slack
	-$(call image_stage,tnr_stripe,global_routed,STRIPE)
	$(call route_image,tnr_stripe,STRIPE)

# Detailed route and the final database, DEF and GDS of the stripe
.PHONY: tools-final-stripe
# Detailed route, fill and GDS of the top, with the stripe's final views
.PHONY: tools-final-top
tools-final-top: tools-route-top
	test -f $(STRIPE_VIEWS)/final.gds
	$(call ORFS,tnr_top) STRIPE_VIEWS=$(STRIPE_VIEWS) finish
	$(call final_or_eco,tnr_top)
	$(call report_stage,tnr_top,final,TOP_VIEW,1,$(BUILD)/tnr_top/final.spef)
	cat $(BUILD)/tnr_top/final.slack
	-$(call image_stage,tnr_top,final,TOP)

# An ECO round made on this very routed database (eco-stripe) stands in
# for it, so that the views and sign-off keep reading the repaired layout.
tools-final-stripe: tools-route-stripe
	$(call ORFS,tnr_stripe) finish
	$(call final_or_eco,tnr_stripe)
	$(call report_stage,tnr_stripe,final,STRIPE,1,$(BUILD)/tnr_stripe/final.spef)
	cat $(BUILD)/tnr_stripe/final.slack
	-$(call image_stage,tnr_stripe,final,STRIPE)

tools-synth-top: $(BUILD)/tnr_top/synth.v

TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call macro_libs,$(TOP_MACROS),fast_1p32V_m55C)
TOP_VIEW_SLOW_LIBS = $(TOP_SLOW_LIBS) $(STRIPE_VIEWS)/tnr_stripe_slow.lib
TOP_VIEW_FAST_LIBS = $(TOP_FAST_LIBS) $(STRIPE_VIEWS)/tnr_stripe_fast.lib
STRIPE_VIEW_FILES = $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(STRIPE_VIEWS)/tnr_stripe$(view))
tools-place-top: $(BUILD)/tnr_top/synth.v $(BUILD)/tnr_top/flow.sdc
	test -f $(STRIPE_VIEWS)/tnr_stripe.lef
	$(call orfs_seed,tnr_top,$(STRIPE_VIEW_FILES))
	$(call ORFS,tnr_top) STRIPE_VIEWS=$(STRIPE_VIEWS) floorplan
	$(call save_stage,tnr_top,2_floorplan,floorplan)
	$(call ORFS,tnr_top) STRIPE_VIEWS=$(STRIPE_VIEWS) place
	$(call save_stage,tnr_top,3_3_place_gp,global_placed)
	$(call save_stage,tnr_top,3_place,placed)
	$(call report_stage,tnr_top,placed,TOP_VIEW,0,-placement)
	cat $(BUILD)/tnr_top/placed.slack
	-$(call image_stage,tnr_top,placed,TOP)

.PHONY: tools-route-top
tools-route-top: tools-place-top
	$(call ORFS,tnr_top) STRIPE_VIEWS=$(STRIPE_VIEWS) cts
	$(call save_stage,tnr_top,4_cts,cts)
	$(call report_stage,tnr_top,cts,TOP_VIEW,1,-placement)
	cat $(BUILD)/tnr_top/cts.slack
	$(call ORFS,tnr_top) STRIPE_VIEWS=$(STRIPE_VIEWS) grt
	$(call save_stage,tnr_top,5_1_grt,global_routed)
	$(call report_stage,tnr_top,global_routed,TOP_VIEW,1,-global_routing)
	cat $(BUILD)/tnr_top/global_routed.slack
	-$(call image_stage,tnr_top,global_routed,TOP)
	$(call route_image,tnr_top,TOP)

# Floorplan and scan targets of the placed stripe
flow_setting = $(shell sed -n 's/^export $(2) = //p' $(PROJECT)/flow/$(1)/config.mk)
STRIPE_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(STRIPE_MACROS))
check_floorplan = CHECK_LEFS="$(STRIPE_LEFS)" CHECK_DEF=$(1) CHECK_MAX_ROUTING_LAYER=$(2) \
  openroad -no_init -exit $(PROJECT)/scripts/check_floorplan.tcl

.PHONY: tools-check-floorplan tools-check-floorplan-bad
tools-check-floorplan:
	$(call check_floorplan,$(BUILD)/tnr_stripe/placed.def,$(call flow_setting,tnr_stripe,MAX_ROUTING_LAYER))

# The check must fail on a known bad floorplan (tests/cases)
tools-check-floorplan-bad:
	mkdir -p $(BUILD)/tnr_stripe/cases
	CHECK_LEFS="$(STRIPE_LEFS)" CHECK_DEF=$(BUILD)/tnr_stripe/placed.def BAD_DEF=$(BUILD)/tnr_stripe/cases/bank1_flipped.def \
	  openroad -no_init -exit $(PROJECT)/tests/cases/floorplan_bank1_flipped.tcl > $(BUILD)/tnr_stripe/cases/bank1_flipped.log 2>&1
	! $(call check_floorplan,$(BUILD)/tnr_stripe/cases/bank1_flipped.def,TopMetal1) > $(BUILD)/tnr_stripe/cases/bank1_flipped.check 2>&1
	grep -E '^FAIL' $(BUILD)/tnr_stripe/cases/bank1_flipped.check
	grep -q '^FAIL  orientation bank1' $(BUILD)/tnr_stripe/cases/bank1_flipped.check
	grep -q '^FAIL  pin side' $(BUILD)/tnr_stripe/cases/bank1_flipped.check
	grep -q '^FAIL  utilization' $(BUILD)/tnr_stripe/cases/bank1_flipped.check

# Equivalence of a saved stage with its RTL
# eqcheck refuses paths through links (build is one), so it runs in the real
# folder with its inputs one folder below. Scan is held off and the scan
# outputs leave both sides. test_mode is held too: with it free, the reset
# bypass mux counts as a clear that may pulse (control hazard, exit 2), and
# test_mode only changes while the clocks are stopped.
EQ_DIR = $(realpath $(BUILD))/tnr_stripe/eqcheck

# Capture mode holds test_mode high with scan_en low. The clock gates' test
# enables follow scan_en and stay low as in func, while the clock muxes pick
# SCLK, the reset synchronizers pass rst_n straight through and the memory
# wrappers block every access.
EQ_CONSTANTS_func := {scan_en: 0, test_mode: 0}
EQ_CONSTANTS_capture := {scan_en: 0, test_mode: 1}

# The top's RTL has one read that can leave its array (slot occupancy in
# the input parser, only past the sixth slot, which no run from reset
# reaches), and the synthesis may put any value there. The top is therefore
# proved with the golden's x as don't care, and make equiv-top-units proves
# every unit, the parser from its reset, with the x free. Three clocks need
# the control rule off.
EQ_REF_tnr_top := --blackbox tnr_stripe
EQ_JOB_tnr_top := "golden_x: dont_care" "control_rule: off"

# $(1) level, $(2) saved stage, $(3) folder, $(4) libraries, $(5) sources,
# $(6) clocks, $(7) mode (func unless given), $(8) planted fault
# (tests/cases/netlist_fault.py arguments, for the bad-input targets)
eqcheck_job = rm -rf $(3) && mkdir -p $(3)/in && \
  gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) --ignore-assertions $(EQ_REF_$(1)) \
    --remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(5) > $(3)/ref.log 2>&1 && \
  ODB_FILE=$(realpath $(BUILD))/$(1)/$(2).odb NETLIST=$(3)/$(if $(8),layout.v,in/netlist.v) REMOVE_PORTS='scan_out*' \
    $(PNR_EXE) -exit -no_init $(PROJECT)/flow/scripts/write_netlist.tcl > $(3)/netlist.log 2>&1 && \
  $(if $(8),python3 $(PROJECT)/tests/cases/netlist_fault.py $(3)/layout.v $(3)/in/netlist.v $(8) &&) \
  cp -r $(realpath $(BUILD))/$(1)/stages $(3)/in/stages && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: $(call yaml_list,$(4))" \
    "mode: replace" \
    $(or $(EQ_JOB_$(1)),"golden_x: free") \
    "coarse_cells: true" \
    "clock: $(call yaml_list,$(6))" \
    "constants: $(EQ_CONSTANTS_$(or $(7),func))" \
    "hints: ['in/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1800" \
    "report_json: 'report.json'" > $(3)/job.yaml && \
  cd $(3) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 $(3)/eqcheck.log; exit $$status

# A bad-input target passes only where the check ends with a difference
eqcheck_bad = ! ( $(1) ) && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(2)/eqcheck.log

.PHONY: tools-equiv-stripe tools-equiv-stripe-final
tools-equiv-stripe:
	$(call eqcheck_job,tnr_stripe,placed,$(EQ_DIR),$(STRIPE_SLOW_LIBS),$(STRIPE_RTL),clk)

# The routed stripe after every repair and ECO round
tools-equiv-stripe-final:
	$(call eqcheck_job,tnr_stripe,final,$(realpath $(BUILD))/tnr_stripe/eqcheck_final,$(STRIPE_SLOW_LIBS),$(STRIPE_RTL),clk)

# The routed levels in capture mode, and the routed top with the stripes as
# boxes. Each bad-input target plants one fault in a copy of the layout's
# netlist (tests/cases/netlist_fault.py): the stripe's test_mode port tied
# low, the core clock mux held on CLK, and one bit of the offset unit's
# clear address inverted.
TOP_EQ_DIR = $(realpath $(BUILD))/tnr_top
.PHONY: tools-equiv-stripe-capture tools-equiv-top-final tools-equiv-top-capture
.PHONY: tools-equiv-stripe-capture-bad tools-equiv-top-final-bad tools-equiv-top-capture-bad
tools-equiv-stripe-capture:
	$(call eqcheck_job,tnr_stripe,final,$(realpath $(BUILD))/tnr_stripe/eqcheck_capture,$(STRIPE_SLOW_LIBS),$(STRIPE_RTL),clk,capture)

tools-equiv-top-final:
	$(call eqcheck_job,tnr_top,final,$(TOP_EQ_DIR)/eqcheck_final,$(TOP_SLOW_LIBS),$(TOP_RTL),clk tck sclk)

tools-equiv-top-capture:
	$(call eqcheck_job,tnr_top,final,$(TOP_EQ_DIR)/eqcheck_capture,$(TOP_SLOW_LIBS),$(TOP_RTL),clk tck sclk,capture)

tools-equiv-stripe-capture-bad:
	$(call eqcheck_bad,$(call eqcheck_job,tnr_stripe,final,$(realpath $(BUILD))/tnr_stripe/eqcheck_capture_bad,$(STRIPE_SLOW_LIBS),$(STRIPE_RTL),clk,capture,port0 test_mode),$(realpath $(BUILD))/tnr_stripe/eqcheck_capture_bad)

tools-equiv-top-final-bad:
	$(call eqcheck_bad,$(call eqcheck_job,tnr_top,final,$(TOP_EQ_DIR)/eqcheck_final_bad,$(TOP_SLOW_LIBS),$(TOP_RTL),clk tck sclk,func,invert 'u_offset.clear_addr[3]$$_DFF_PN0_' D),$(TOP_EQ_DIR)/eqcheck_final_bad)

tools-equiv-top-capture-bad:
	$(call eqcheck_bad,$(call eqcheck_job,tnr_top,final,$(TOP_EQ_DIR)/eqcheck_capture_bad,$(TOP_SLOW_LIBS),$(TOP_RTL),clk tck sclk,capture,tie0 u_scan_clocks.u_mux_func0.u_cell S),$(TOP_EQ_DIR)/eqcheck_capture_bad)

# The top's own logic unit by unit: a synthesis that keeps each unit at the
# ports of its text (not the netlist laid out), each unit proved against its
# RTL and the glue with all units and stripes as boxes, the golden's x free
# throughout. The parser is proved from its reset. Its bad input inverts one
# bit of the offset unit's pass_mean.
TOP_UNITS := tnr_scan_clocks tnr_reset_sync tnr_tap tnr_bist_ctrl tnr_bist_fanout tnr_input_parser:rst_n \
  tnr_frame_table tnr_offset_unit tnr_write_pipe tnr_weight_unit tnr_sequencer tnr_output_fifo tnr_status
UNITS_DIR = $(realpath $(BUILD))/tnr_top_units
eqcheck_units = EQ_THREADS=$(THREADS) $(PROJECT)/tools/eqcheck_units.sh $(1) $(2) "$(TOP_SLOW_LIBS)" "$(TOP_RTL)" \
  tnr_stripe $(TOP_UNITS)

$(BUILD)/tnr_top_units/synth.v: $(TOP_RTL) $(TOP_SDC) $(PROJECT)/tools/synth.tcl $(PROJECT)/tools/tools.mk
	mkdir -p $(@D)
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) TMPDIR=/tmp gatesyn $(PROJECT)/tools/synth.tcl \
	  tnr_top $(@D) $(TOP_SDC) "$(TOP_SLOW_LIBS)" "$(TOP_RTL)" tnr_stripe "$(foreach unit,$(TOP_UNITS),$(firstword $(subst :, ,$(unit))))" \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^cells|^registers' $(@D)/synth.log

.PHONY: tools-equiv-top-units tools-equiv-top-units-bad
tools-equiv-top-units: $(BUILD)/tnr_top_units/synth.v
	$(call eqcheck_units,$(UNITS_DIR)/eqcheck,$(UNITS_DIR)/synth.v)

tools-equiv-top-units-bad: $(BUILD)/tnr_top_units/synth.v
	rm -rf $(UNITS_DIR)/bad && mkdir -p $(UNITS_DIR)/bad
	python3 $(PROJECT)/tests/cases/netlist_fault.py $(UNITS_DIR)/synth.v $(UNITS_DIR)/bad/synth.v invert 'pass_mean[5]$$_DFF_PN0_' D
	! $(call eqcheck_units,$(UNITS_DIR)/bad/eqcheck,$(UNITS_DIR)/bad/synth.v) > $(UNITS_DIR)/bad/result.txt
	cat $(UNITS_DIR)/bad/result.txt
	grep -q '^tnr_offset_unit: Verdict: NOT-EQUIVALENT (exit 1)' $(UNITS_DIR)/bad/result.txt

# The top's RTL against release 1.2's (commit 58a817d), every clock gate
# read as the load enable of the flops behind it and the stripes as boxes
# (tools/eqcheck_gating.sh). Its bad input opens the gate of every output
# FIFO entry on any write.
GATING_RELEASE := 58a817d
GATING_DIR = $(realpath $(BUILD))/tnr_top_gating
gating_release = rm -rf $(GATING_DIR)/release && mkdir -p $(GATING_DIR)/release && \
  git -C $(PROJECT) archive $(GATING_RELEASE) rtl designs | tar -x -C $(GATING_DIR)/release
eqcheck_gating = EQ_THREADS=$(THREADS) TMPDIR=/tmp $(PROJECT)/tools/eqcheck_gating.sh $(1) $(GATING_DIR)/release $(2) "$(TOP_SLOW_LIBS)"

.PHONY: tools-equiv-top-gating tools-equiv-top-gating-bad
tools-equiv-top-gating:
	$(gating_release)
	$(call eqcheck_gating,$(GATING_DIR)/proof,$(PROJECT))

tools-equiv-top-gating-bad:
	$(gating_release)
	rm -rf $(GATING_DIR)/bad_rtl && mkdir -p $(GATING_DIR)/bad_rtl
	cp -r $(PROJECT)/rtl $(PROJECT)/designs $(GATING_DIR)/bad_rtl
	patch -s -p1 -d $(GATING_DIR)/bad_rtl < $(PROJECT)/tests/cases/output_store_gate_open.patch
	! $(call eqcheck_gating,$(GATING_DIR)/bad,$(GATING_DIR)/bad_rtl)
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(GATING_DIR)/bad/eqcheck.log

# CI: the stripe through global placement, held to its constraints in every
# mode, its supplies, a legal placement and the floorplan targets
STRIPE_MODES = $(patsubst $(PROJECT)/constraints/tnr_stripe_%.sdc,%,$(wildcard $(PROJECT)/constraints/tnr_stripe_*.sdc))
ci_checks = mkdir -p $(BUILD)/$(1)/ci/$(3) && ODB_FILE=$(BUILD)/$(1)/placed.odb SDC_FILE=$(PROJECT)/constraints/$(1)_$(3).sdc \
  LIBS_SLOW="$($(2)_SLOW_LIBS)" LIBS_FAST="$($(2)_FAST_LIBS)" SUPPLY_NETS="VDD VSS" REPORT_DIR=$(BUILD)/$(1)/ci/$(3) \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(PROJECT)/flow/scripts/ci_checks.tcl > $(BUILD)/$(1)/ci/$(3)/checks.log 2>&1; \
  status=$$?; grep -E '^(pass|FAIL)' $(BUILD)/$(1)/ci/$(3)/checks.log | sed 's/^/$(3): /'; \
  sed -n '/^constraints begin/,/^constraints end/p' $(BUILD)/$(1)/ci/$(3)/checks.log | grep -i 'warning\|error' \
  && { echo "$(3): constraints that match nothing or fail"; exit 1; }; \
  test $$status -eq 0

.PHONY: tools-ci-flow
tools-ci-flow: tools-place-stripe
	test -n "$(STRIPE_MODES)"
	$(foreach mode,$(STRIPE_MODES),$(call ci_checks,tnr_stripe,STRIPE,$(mode)) &&) true
	$(MAKE) -f $(PROJECT)/Makefile -C $(PROJECT) check-floorplan check-floorplan-bad ci-checks-bad

# The CI checks must fail on known bad inputs (tests/cases)
.PHONY: tools-ci-checks-bad
tools-ci-checks-bad:
	mkdir -p $(BUILD)/tnr_stripe/cases/ci
	ODB_FILE=$(BUILD)/tnr_stripe/placed.odb BAD_ODB=$(BUILD)/tnr_stripe/cases/open_supply.odb \
	  $(PNR_EXE) -exit -no_init $(PROJECT)/tests/cases/stripe_open_supply.tcl > $(BUILD)/tnr_stripe/cases/open_supply.log 2>&1
	! ODB_FILE=$(BUILD)/tnr_stripe/cases/open_supply.odb SDC_FILE=$(PROJECT)/tests/cases/stripe_bad_constraints.sdc \
	  LIBS_SLOW="$(STRIPE_SLOW_LIBS)" LIBS_FAST="$(STRIPE_FAST_LIBS)" SUPPLY_NETS="VDD VSS" REPORT_DIR=$(BUILD)/tnr_stripe/cases/ci \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(PROJECT)/flow/scripts/ci_checks.tcl > $(BUILD)/tnr_stripe/cases/ci/checks.log 2>&1
	grep -E '^FAIL|STA-' $(BUILD)/tnr_stripe/cases/ci/checks.log
	grep -q '^FAIL  unconstrained ends' $(BUILD)/tnr_stripe/cases/ci/checks.log
	grep -q '^FAIL  supply pins' $(BUILD)/tnr_stripe/cases/ci/checks.log
	grep -q '^FAIL  macro grid' $(BUILD)/tnr_stripe/cases/ci/checks.log
	sed -n '/^constraints begin/,/^constraints end/p' $(BUILD)/tnr_stripe/cases/ci/checks.log | grep -q 'not found'

# Views of the stripe for the top: LEF and a timing model per corner, each in
# a session of its own, from an SDC without the drivers that name the slow
# library. Early views of a routed stripe go to early/, the final ones where
# sign-off of the top looks for them. The final views read sign-off's
# parasitics of their own corner: the flow's single extraction is nominal,
# and a slow view made from it gave clock-to-output up to 0.14 ns shorter
# than sign-off's slow corner (make check-views).
STRIPE_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_libs,$(STRIPE_MACROS),typ_1p20V_25C)
STRIPE_VIEWS ?= $(BUILD)/tnr_stripe/early
extraction_slow := slow_1p08V_125C
extraction_typ := typ_1p20V_25C
extraction_fast := fast_1p32V_m40C
upper = $(shell echo $(1) | tr a-z A-Z)

# The sign-off folder of a level whose layout is the current final one: the
# whole run's, else the newest ECO round's. Fails where there is none.
signoff_of_final = dir=$$(for dir in $(BUILD)/signoff/$(1) $$(ls -dt $(BUILD)/signoff/$(1).round* 2>/dev/null); do \
    cmp -s $$dir/layout/final.def $(BUILD)/$(1)/final.def && { echo $$dir; break; }; done); \
  test -n "$$dir" || { echo "$(1): no sign-off run of build/$(1)/final.def, so no parasitics for its views"; exit 1; }

# $(1) stage, $(2) folder, $(3) parasitics of a corner as a function of it
early_parasitics = -global_routing
final_parasitics = $$dir/parasitics/$(extraction_$(1)).spef
write_views = mkdir -p $(2) && grep -v set_driving_cell $(BUILD)/tnr_stripe/synth.sdc > $(2)/views.sdc && \
  $(foreach corner,slow typ fast,LIBS="$(STRIPE_$(call upper,$(corner))_LIBS)" CORNER=$(corner) \
    ODB_FILE=$(BUILD)/tnr_stripe/$(1).odb SDC_FILE=$(2)/views.sdc SETRC=$(SETRC) \
    PARASITICS=$(call $(3),$(corner)) OUT_DIR=$(2) \
    WRITE_LEF=$(if $(filter slow,$(corner)),1,0) $(PNR_EXE) -exit -no_init $(PROJECT)/flow/scripts/write_abstract.tcl \
    > $(2)/views_$(corner).log 2>&1 &&) true

.PHONY: tools-stripe-views tools-stripe-final-views
tools-stripe-views:
	$(call write_views,global_routed,$(BUILD)/tnr_stripe/early,early_parasitics)
	ls $(BUILD)/tnr_stripe/early

tools-stripe-final-views: tools-final-stripe
	$(call signoff_of_final,tnr_stripe); echo "tnr_stripe: views on the parasitics of $$dir"; \
	$(call write_views,final,$(BUILD)/tnr_stripe,final_parasitics)
	ls $(BUILD)/tnr_stripe/tnr_stripe*

# Early sign-off of the placed stripe
.PHONY: tools-signoff-early
tools-signoff-early:
	signoff run signoff/tnr_stripe.toml --early $(BUILD)/tnr_stripe/placed.def

# ECO round on a routed level: repair on sign-off's parasitics where they
# are newer than the layout, reroute the touched nets, then the flow's final
# report and GDS in a variant of its own. A round starts from the current
# final.odb, so rounds follow one another, each with the parasitics of the
# sign-off run on the round before (SIGNOFF_PARASITICS). The flow's own final
# database is kept as final.pre_eco.*.
ECO_VARIANT = eco
eco_results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(ECO_VARIANT)
eco_reports = $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/$(ECO_VARIANT)

# The flow's final database, or the last ECO round made on it
final_or_eco = if test -f $(call eco_results,$(1))/6_final.odb && \
  ( cd $(call orfs_results,$(1)) && sha256sum -c --status $(call eco_results,$(1))/base.sha256 ); then \
  echo "$(1): final from the ECO round"; $(call take_final,$(1),$(call eco_results,$(1))); \
  else $(call take_final,$(1),$(call orfs_results,$(1))); fi

# The platform's fill list serves a level that sets none
PLATFORM_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS ?= //p' $(PLATFORM_DIR)/config.mk)

# $(1) level, $(2) library prefix, $(3) constraints, $(4) parasitics folder,
# $(5) further flow arguments
eco_round = test -f $(call orfs_results,$(1))/6_final.odb && \
  mkdir -p $(call eco_results,$(1)) $(call eco_reports,$(1)) && \
  cp -p $(BUILD)/$(1)/final.odb $(call eco_results,$(1))/eco_in.odb && \
  rm -f $(call eco_results,$(1))/6_final.odb $(call eco_results,$(1))/base.sha256 && \
  $(call take_final,$(1),$(call orfs_results,$(1)),final.pre_eco) && \
  $(call report_stage,$(1),final.pre_eco,$(2),1,$(BUILD)/$(1)/final.pre_eco.spef) && \
  ODB_IN=$(call eco_results,$(1))/eco_in.odb ODB_OUT=$(call eco_results,$(1))/6_1_fill.odb \
  SDC_FILE=$(3) LIBS_SLOW="$($(2)_SLOW_LIBS)" LIBS_FAST="$($(2)_FAST_LIBS)" SETRC=$(SETRC) \
  SPEF_SLOW=$(4)/slow_1p08V_125C.spef SPEF_FAST=$(4)/fast_1p32V_m40C.spef \
  FILL_CELLS="$(or $(call flow_setting,$(1),FILL_CELLS),$(PLATFORM_FILL_CELLS))" SLEW_MARGIN=20 CAP_MARGIN=20 SETUP_MARGIN=0.3 HOLD_MARGIN=0.06 MACRO_PIN_BUFFER=sg13g2_buf_4 \
  THREADS=$(THREADS) REPORT_DIR=$(call eco_reports,$(1)) \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(PROJECT)/flow/scripts/eco.tcl > $(BUILD)/$(1)/eco.log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/eco.log; exit 1; }; \
  grep -E '^eco' $(BUILD)/$(1)/eco.log && \
  cp $(call orfs_results,$(1))/6_final.sdc $(call eco_results,$(1))/6_1_fill.sdc && \
  $(call ORFS,$(1)) $(5) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && \
  ( cd $(call orfs_results,$(1)) && sha256sum 6_final.odb > $(call eco_results,$(1))/base.sha256 ) && \
  $(call take_final,$(1),$(call eco_results,$(1))) && \
  $(call report_stage,$(1),final,$(2),1,$(BUILD)/$(1)/final.spef) && \
  cat $(BUILD)/$(1)/final.pre_eco.slack $(BUILD)/$(1)/final.slack

SIGNOFF_PARASITICS ?= $(BUILD)/signoff/tnr_stripe/parasitics
.PHONY: tools-eco-stripe tools-eco-top
tools-eco-stripe:
	$(call eco_round,tnr_stripe,STRIPE,$(or $(ECO_SDC),$(BUILD)/tnr_stripe/synth.sdc),$(SIGNOFF_PARASITICS))
	-$(call image_stage,tnr_stripe,final,STRIPE)

# A round repairs in one mode's constraints (ECO_SDC), func unless given.
# The top's usual last miss is in capture mode (removal at the reset
# synchronizer), which the flow's func constraints do not time.
TOP_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/tnr_top/parasitics
tools-eco-top:
	$(call eco_round,tnr_top,TOP_VIEW,$(or $(ECO_SDC),$(BUILD)/tnr_top/synth.sdc),$(TOP_SIGNOFF_PARASITICS),STRIPE_VIEWS=$(STRIPE_VIEWS))
	-$(call image_stage,tnr_top,final,TOP)

# Hand-off views of both levels under build/handoff/LEVEL: GDS, abstract,
# a timing model per corner for each set of mode constraints, the final
# netlist, sign-off's parasitics, the constraints that sign-off read for each
# mode ([[mode]] in signoff/LEVEL.toml) and, for each set and corner, the
# constraints as sign-off's timer held them. Run after make signoff, whose
# sign-off folders give the netlists, parasitics and held constraints. The
# stripe's main views are those that the top read. Every other model is
# written here, one corner a session, the top's from the stripe's model of
# the same constraints. MANIFEST.tsv lists them all.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff.logs
HANDOFF_COMMIT = $(shell cd $(PROJECT) && git rev-parse --short HEAD)$(shell cd $(PROJECT) && git diff --quiet HEAD || echo +changes)
STRIPE_RUN ?= unnamed
TOP_RUN ?= unnamed
TOP_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_libs,$(TOP_MACROS),typ_1p20V_25C)
level_modes = $(or $(modes_of_$(1)),$(eval modes_of_$(1) := $(shell python3 $(PROJECT)/scripts/signoff_modes.py \
  $(PROJECT)/signoff/$(1).toml modes | tr ' ' :))$(modes_of_$(1)))
# NAME:VIEW:SDC... entries; the main mode is the first
entry_name = $(word 1,$(subst :, ,$(1)))
entry_view = $(word 2,$(subst :, ,$(1)))
entry_sdc = $(wordlist 3,99,$(subst :, ,$(1)))
view_modes = $(foreach entry,$(1),$(if $(filter $(call entry_name,$(entry)),$(call entry_view,$(entry))),$(entry)))
main_mode = $(call entry_name,$(firstword $(call level_modes,$(1))))
# model file of a level, view mode and corner
model_name = $(1)$(if $(filter $(call main_mode,$(1)),$(2)),,_$(2))_$(3)

# $(1) level, $(2) mode entry, $(3) corner, $(4) further libraries
handoff_model = cat $(addprefix $(PROJECT)/,$(call entry_sdc,$(2))) | grep -v set_driving_cell > $(HANDOFF_LOGS)/$(1)_$(call entry_name,$(2)).sdc && \
  LIBS="$($(if $(filter tnr_top,$(1)),TOP,STRIPE)_$(call upper,$(3))_LIBS) $(4)" CORNER=$(3) \
  VIEW_NAME=$(call model_name,$(1),$(call entry_name,$(2)),$(3)) \
  ODB_FILE=$(BUILD)/$(1)/final.odb SDC_FILE=$(HANDOFF_LOGS)/$(1)_$(call entry_name,$(2)).sdc SETRC=$(SETRC) \
  PARASITICS=$(BUILD)/signoff/$(1)/parasitics/$(extraction_$(3)).spef OUT_DIR=$(HANDOFF)/$(1) \
  WRITE_LEF=$(if $(and $(filter slow,$(3)),$(filter $(call main_mode,$(1)),$(call entry_name,$(2)))),1,0) \
  $(PNR_EXE) -exit -no_init $(PROJECT)/flow/scripts/write_abstract.tcl \
  > $(HANDOFF_LOGS)/$(call model_name,$(1),$(call entry_name,$(2)),$(3)).log 2>&1

# Sign-off's held constraints, with their loads in pF
held_sdc = python3 $(PROJECT)/scripts/held_sdc.py $(BUILD)/signoff/$(1)/timing/$(2)/$(3)/effective.sdc "$(1) in mode $(2) at $(3)" \
  > $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc

# $(1) level: layout, netlist, parasitics and constraints
handoff_common = rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) && \
  test -f $(BUILD)/signoff/$(1)/report.json && \
  cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(BUILD)/signoff/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v && \
  $(foreach corner,slow typ fast,cp $(BUILD)/signoff/$(1)/parasitics/$(extraction_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(extraction_$(corner)).spef &&) \
  $(foreach entry,$(call level_modes,$(1)),cat $(addprefix $(PROJECT)/,$(call entry_sdc,$(entry))) > $(HANDOFF)/$(1)/$(1).$(call entry_name,$(entry)).sdc &&) \
  $(foreach entry,$(call view_modes,$(call level_modes,$(1))),$(foreach corner,slow typ fast,\
    $(call held_sdc,$(1),$(call entry_name,$(entry)),$(extraction_$(corner))) &&)) true

.PHONY: tools-handoff
tools-handoff:
	test -n "$(call level_modes,tnr_stripe)" && test -n "$(call level_modes,tnr_top)"
	rm -rf $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_LOGS)
	$(call handoff_common,tnr_stripe)
	cp $(STRIPE_VIEWS)/tnr_stripe.lef $(foreach corner,slow typ fast,$(STRIPE_VIEWS)/tnr_stripe_$(corner).lib) $(HANDOFF)/tnr_stripe/
	$(foreach entry,$(filter-out $(call main_mode,tnr_stripe):%,$(call view_modes,$(call level_modes,tnr_stripe))),\
	  $(foreach corner,slow typ fast,$(call handoff_model,tnr_stripe,$(entry),$(corner)) &&)) true
	$(call handoff_common,tnr_top)
	$(foreach entry,$(call view_modes,$(call level_modes,tnr_top)),$(foreach corner,slow typ fast,\
	  $(call handoff_model,tnr_top,$(entry),$(corner),$(HANDOFF)/tnr_stripe/$(call model_name,tnr_stripe,$(call entry_name,$(entry)),$(corner)).lib) &&)) true
	python3 $(PROJECT)/scripts/handoff_manifest.py $(HANDOFF) $(BUILD)/signoff $(HANDOFF_COMMIT) \
	  tnr_stripe=$(STRIPE_RUN) tnr_top=$(TOP_RUN)
	$(MAKE) -f $(PROJECT)/Makefile -C $(PROJECT) check-views check-views-bad handoff-manifest-bad

# The stripe's hand-off models against its netlist and sign-off's
# parasitics, in each set of mode constraints at each corner, under the port
# budgets of signoff/tnr_stripe.toml (scripts/check_views.tcl)
VIEWS_OUT = $(CHECKS_OUT)/views
VIEWS_TOLERANCE = 0.02
views_budget = $(shell python3 $(PROJECT)/scripts/signoff_modes.py $(PROJECT)/signoff/tnr_stripe.toml budget)

# $(1) folder, $(2) mode entry, $(3) corner, $(4) side, $(5) model
views_item = $(call entry_name,$(2))_$(3)
views_session = cat $(addprefix $(PROJECT)/,$(call entry_sdc,$(2))) | grep -v set_driving_cell > $(1)/$(call entry_name,$(2)).sdc && \
  VIEWS_SIDE=$(4) VIEWS_LIBS="$(STRIPE_$(call upper,$(3))_LIBS)" VIEWS_NETLIST=$(BUILD)/signoff/tnr_stripe/layout/final.v \
  VIEWS_SPEF=$(BUILD)/signoff/tnr_stripe/parasitics/$(extraction_$(3)).spef VIEWS_MODEL=$(5) \
  VIEWS_SDC=$(1)/$(call entry_name,$(2)).sdc VIEWS_CLOCK=clk \
  VIEWS_INPUT_PCT=$(word 1,$(views_budget)) VIEWS_OUTPUT_PCT=$(word 2,$(views_budget)) \
  VIEWS_SLACKS=$(1)/$(views_item).slacks VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_ITEM=tnr_stripe/$(views_item) \
  $(PNR_EXE) -exit -no_init -threads 1 $(PROJECT)/scripts/check_views.tcl > $(1)/$(views_item).$(4).log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL)|^      ' $(1)/$(views_item).$(4).log || tail -5 $(1)/$(views_item).$(4).log; \
  test $$code -eq 0 || status=1

# $(1) folder, $(2) mode entry, $(3) corner, $(4) model
views_pair = $(call views_session,$(1),$(2),$(3),design,); $(call views_session,$(1),$(2),$(3),view,$(4))

.PHONY: tools-check-views tools-check-views-bad
tools-check-views:
	test -n "$(views_budget)"
	rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	@status=0; $(foreach entry,$(call view_modes,$(call level_modes,tnr_stripe)),$(foreach corner,slow typ fast,\
	  $(call views_pair,$(VIEWS_OUT),$(entry),$(corner),$(HANDOFF)/tnr_stripe/$(call model_name,tnr_stripe,$(call entry_name,$(entry)),$(corner)).lib);)) \
	exit $$status

# The check must fail on a slow model written from the flow's own extraction
# (tests/cases), as the stripe's views were before they took sign-off's
VIEWS_BAD = $(CHECKS_OUT)/views_bad
views_main = $(firstword $(call level_modes,tnr_stripe))
tools-check-views-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	grep -v set_driving_cell $(BUILD)/tnr_stripe/synth.sdc > $(VIEWS_BAD)/views.sdc
	LIBS="$(STRIPE_SLOW_LIBS)" CORNER=slow ODB_FILE=$(BUILD)/tnr_stripe/final.odb SDC_FILE=$(VIEWS_BAD)/views.sdc SETRC=$(SETRC) \
	  FLOW_SPEF=$(BUILD)/tnr_stripe/final.spef WRITE_ABSTRACT=$(PROJECT)/flow/scripts/write_abstract.tcl OUT_DIR=$(VIEWS_BAD) WRITE_LEF=0 \
	  $(PNR_EXE) -exit -no_init $(PROJECT)/tests/cases/views_flow_parasitics.tcl > $(VIEWS_BAD)/write.log 2>&1
	@status=0; $(call views_pair,$(VIEWS_BAD),$(views_main),slow,$(VIEWS_BAD)/tnr_stripe_slow.lib); test $$status -eq 1
	grep -q '^FAIL  views tnr_stripe/$(call entry_name,$(views_main))_slow' $(VIEWS_BAD)/$(call entry_name,$(views_main))_slow.view.log
	grep -q 'view .* ns, design .* ns' $(VIEWS_BAD)/$(call entry_name,$(views_main))_slow.view.log

# Area tables of the run records: standard-cell area by RTL module from a
# synthesis that keeps every module (not the one laid out), and by kind of
# cell at each saved stage of a level's layout
AREA_OUT = $(BUILD)/area
AREA_STAGES = floorplan placed cts global_routed final.pre_eco final
area_units = mkdir -p $(AREA_OUT)/$(1) && SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC_DIR=/opt/signoff gatesyn $(PROJECT)/tools/area_units.tcl \
  $(1) $(AREA_OUT)/$(1) $($(2)_SDC) "$($(2)_SLOW_LIBS)" "$($(2)_RTL)" $(3) > $(AREA_OUT)/$(1)/units.log 2>&1 && \
  python3 $(PROJECT)/scripts/area_units.py $(AREA_OUT)/$(1)/units.rpt
area_stages = $(foreach stage,$(AREA_STAGES),ODB_FILE=$(BUILD)/$(1)/$(stage).odb OUT=$(AREA_OUT)/$(1)/$(stage).txt \
    $(PNR_EXE) -exit -no_init $(PROJECT)/scripts/area_dump.tcl > $(AREA_OUT)/$(1)/$(stage).log 2>&1 &&) \
  python3 $(PROJECT)/scripts/area_stages.py $(BUILD)/$(1)/synth_cells.rpt $(foreach stage,$(AREA_STAGES),$(stage)=$(AREA_OUT)/$(1)/$(stage).txt)

.PHONY: area-table
area-table:
	$(call area_units,tnr_stripe,STRIPE)
	$(call area_stages,tnr_stripe)
	$(call area_units,tnr_top,TOP,tnr_stripe)
	$(call area_stages,tnr_top)
