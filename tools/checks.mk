# Four-state reset simulation of the top in poppy. Included by the Makefile
# after tools.mk.

CHECKS_OUT ?= $(BUILD)/checks
SIM_THREADS := 2
RESET_X_CYCLES ?= 4000
RESET_X_BENCH := $(PROJECT)/tb/tnr_reset_x_tb.sv

# The RTL instantiates kit cells for its clock gates and muxes, so the cell
# models are read at both levels, untimed. FUNCTIONAL selects the SRAM
# models' behavioural core, whose array starts unknown.
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_VIEWS)/verilog
sim_models = +define+FUNCTIONAL -nospecify $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(foreach macro,$(STRIPE_MACROS),$(SRAM_MODELS)/$(macro).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Run the bench in folder $(1) on the design files $(2), under the label $(3).
# Only a zero exit with the bench's PASS line passes. The exit goes to
# exit_status, which the bad-input target reads.
reset_x = mkdir -p $(1) && rm -f $(1)/exit_status && printf '%s\n' $(sim_models) $(2) $(RESET_X_BENCH) > $(1)/files.f && \
  ( cd $(1) && poppy sim -f files.f --top tnr_reset_x_tb --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    +cycles=$(RESET_X_CYCLES) > sim.log 2>&1 ); status=$$?; echo $$status > $(1)/exit_status; \
  echo "simulator exit $$status"; \
  grep -E ' is [xz01]+ at |unknown samples$$' $(1)/sim.log; \
  if test $$status -eq 0 && grep -q '^PASS  reset-x' $(1)/sim.log; then \
    sed -n 's/^PASS  reset-x /PASS  reset-x $(3) /p' $(1)/sim.log; \
  else \
    grep '^FAIL  reset-x' $(1)/sim.log | sed 's/^FAIL  reset-x /FAIL  reset-x $(3) /' | grep . || \
      { tail -20 $(1)/sim.log; echo "FAIL  reset-x $(3) no result, simulator exit $$status"; }; \
    exit 1; \
  fi

STRIPE_ONLY_RTL = $(wildcard $(PROJECT)/rtl/stripe/*.sv)

.PHONY: tools-check-reset-x tools-check-reset-x-netlist tools-check-reset-x-bad
tools-check-reset-x:
	@$(call reset_x,$(CHECKS_OUT)/reset_x/rtl,$(TOP_RTL),rtl)

# The stripe's synthesized netlist inside the RTL of the top
tools-check-reset-x-netlist:
	@test -f $(BUILD)/tnr_stripe/synth.v || { echo "FAIL  reset-x stripe-netlist no $(BUILD)/tnr_stripe/synth.v"; exit 1; }
	@$(call reset_x,$(CHECKS_OUT)/reset_x/stripe_netlist,$(filter-out $(STRIPE_ONLY_RTL),$(TOP_RTL)) $(BUILD)/tnr_stripe/synth.v,stripe-netlist)

# The check must fail on a copy of the RTL with a reset taken out (tests/cases)
RESET_X_BAD := $(CHECKS_OUT)/reset_x/stage_valid
tools-check-reset-x-bad:
	rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD)
	cp -r $(PROJECT)/rtl $(RESET_X_BAD)/rtl
	patch -s -p1 -d $(RESET_X_BAD) < $(PROJECT)/tests/cases/reset_x_stage_valid.patch
	@! ( $(call reset_x,$(RESET_X_BAD)/sim,$(patsubst $(PROJECT)/%,$(RESET_X_BAD)/%,$(TOP_RTL)),stage-valid) )
	test "$$(cat $(RESET_X_BAD)/sim/exit_status)" -ne 0
	grep -q '^FAIL  reset-x' $(RESET_X_BAD)/sim/sim.log
	grep -q '^out_valid is x' $(RESET_X_BAD)/sim/sim.log

# Every run of tb/tnr_tb.sv that the top's sign-off makes, in four states
# from power-up, on our SRAM model as in sign-off. An unknown out_valid or
# output word fails the bench.
BENCH_X_OUT := $(CHECKS_OUT)/bench_x
bench_x_models := -nospecify $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v $(PROJECT)/tb/tnr_sram_model.sv
bench_x = mkdir -p $(1) && \
  python3 $(PROJECT)/scripts/bench_runs.py $(PROJECT)/designs/tnr_top.json $(PROJECT)/signoff/tnr_top.toml $(3) > $(1)/runs.txt && \
  bash $(PROJECT)/tools/bench_x.sh $(1) $(1)/runs.txt $(PROJECT) $(bench_x_models) $(2) $(PROJECT)/tb/tnr_tb.sv

.PHONY: tools-check-bench-x tools-check-bench-x-bad
tools-check-bench-x:
	@$(call bench_x,$(BENCH_X_OUT)/rtl,$(TOP_RTL),)

# The check must fail on the config run of three copies of the RTL
# (tests/cases): the next line's slot left out of reset, where no word comes
# out; an unknown bit in every output word, which the bench must not take as
# equal; and the output stage's valid bits left out of reset.
# $(1) patch name, $(2) the bench's first error
bench_x_bad = rm -rf $(BENCH_X_OUT)/$(1) && mkdir -p $(BENCH_X_OUT)/$(1) && \
  cp -r $(PROJECT)/rtl $(BENCH_X_OUT)/$(1)/rtl && \
  patch -s -p1 -d $(BENCH_X_OUT)/$(1) < $(PROJECT)/tests/cases/$(1).patch && \
  { ! ( $(call bench_x,$(BENCH_X_OUT)/$(1)/sim,$(patsubst $(PROJECT)/%,$(BENCH_X_OUT)/$(1)/%,$(TOP_RTL)),config) ) \
    > $(BENCH_X_OUT)/$(1)/result.txt; } && \
  cat $(BENCH_X_OUT)/$(1)/result.txt && \
  test "$$(cat $(BENCH_X_OUT)/$(1)/sim/config/exit_status)" -ne 0 && \
  grep -q '^FAIL  bench-x config' $(BENCH_X_OUT)/$(1)/result.txt && \
  grep -q '^BENCH FAIL' $(BENCH_X_OUT)/$(1)/sim/config/sim.log && \
  grep -m1 '^BENCH ERROR' $(BENCH_X_OUT)/$(1)/sim/config/sim.log | grep -q '$(2)'

tools-check-bench-x-bad:
	@$(call bench_x_bad,parser_slot_reset,watchdog after [0-9]* cycles: stream done$(comma) 0 words taken)
	@$(call bench_x_bad,output_word_unknown,row 0 word 0: got [0-9a-f]*X sof)
	@$(call bench_x_bad,reset_x_stage_valid,out_valid unknown after reset)

# The testbench's exit status alone must tell its verdict. The config case
# must end with exit 0, and its copy with one expected word changed
# (tests/cases) with a non-zero exit, and no line of either log is read. The
# bench reads its case from tests/cases under the folder it runs in.
BENCH_STATUS_OUT := $(CHECKS_OUT)/bench_status
BENCH_STATUS_CASE := config
bench_status = printf '%s\n' $(sim_models) $(TOP_RTL) $(PROJECT)/tb/tnr_tb.sv > $(1)/files.f && \
  ( cd $(1) && poppy sim -f files.f --top tnr_tb --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    +test=$(BENCH_STATUS_CASE) +period_ns=8.333 > sim.log 2>&1 ); status=$$?; \
  echo "$(2): simulator exit $$status, log $(1)/sim.log"; test $$status $(3) 0

.PHONY: tools-check-bench-status-bad
tools-check-bench-status-bad:
	rm -rf $(BENCH_STATUS_OUT) && mkdir -p $(BENCH_STATUS_OUT)/good/tests/cases
	cp $(addprefix $(PROJECT)/tests/cases/$(BENCH_STATUS_CASE).,stim pix exp) $(BENCH_STATUS_OUT)/good/tests/cases/
	python3 $(PROJECT)/tests/cases/bench_word_changed.py $(PROJECT)/tests/cases $(BENCH_STATUS_CASE) $(BENCH_STATUS_OUT)/word_changed
	@$(call bench_status,$(BENCH_STATUS_OUT)/good,$(BENCH_STATUS_CASE),-eq)
	@$(call bench_status,$(BENCH_STATUS_OUT)/word_changed,word-changed,-ne)
