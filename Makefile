# Huai-TNR build targets; the tools' own parts are in tools/tools.mk

include tools/tools.mk
include tools/checks.mk
# Own checks on the final netlists, each with its bad-input target
include tools/flat_timing.mk tools/scan_sim.mk tools/bist_sim.mk tools/shift_ir.mk tools/throughput.mk

.PHONY: handoff check-views check-views-bad handoff-manifest-bad synth-stripe place-stripe route-stripe stripe-views final-stripe eco-stripe eco-top stripe-final-views synth-top place-top route-top final-top check-floorplan check-floorplan-bad ci-checks-bad ci-flow equiv-stripe equiv-stripe-final equiv-stripe-capture equiv-top-final equiv-top-capture equiv-top-units equiv-stripe-capture-bad equiv-top-final-bad equiv-top-capture-bad equiv-top-units-bad equiv-top-gating equiv-top-gating-bad signoff-early signoff

synth-stripe: tools-synth-stripe
place-stripe: tools-place-stripe
route-stripe: tools-route-stripe
final-top: tools-final-top
stripe-views: tools-stripe-views
final-stripe: tools-final-stripe
eco-stripe: tools-eco-stripe
eco-top: tools-eco-top
stripe-final-views: tools-stripe-final-views
synth-top: tools-synth-top
place-top: tools-place-top
route-top: tools-route-top
check-floorplan: tools-check-floorplan
check-floorplan-bad: tools-check-floorplan-bad
ci-checks-bad: tools-ci-checks-bad
ci-flow: tools-ci-flow
equiv-stripe: tools-equiv-stripe
equiv-stripe-final: tools-equiv-stripe-final
equiv-stripe-capture: tools-equiv-stripe-capture
equiv-top-final: tools-equiv-top-final
equiv-top-capture: tools-equiv-top-capture
equiv-top-units: tools-equiv-top-units
equiv-stripe-capture-bad: tools-equiv-stripe-capture-bad
equiv-top-final-bad: tools-equiv-top-final-bad
equiv-top-capture-bad: tools-equiv-top-capture-bad
equiv-top-units-bad: tools-equiv-top-units-bad
equiv-top-gating: tools-equiv-top-gating
equiv-top-gating-bad: tools-equiv-top-gating-bad
signoff-early: tools-signoff-early
handoff: tools-handoff
check-views: tools-check-views
check-views-bad: tools-check-views-bad

# The manifest must fail on a copy of the hand-off with one view left out
# and one empty (tests/cases)
MANIFEST_BAD = $(BUILD)/checks/handoff_gaps
handoff-manifest-bad:
	python3 tests/cases/handoff_gaps.py $(HANDOFF) $(MANIFEST_BAD)
	! python3 scripts/handoff_manifest.py $(MANIFEST_BAD) $(BUILD)/signoff bad > $(MANIFEST_BAD).log 2>&1
	cat $(MANIFEST_BAD).log
	grep -q '^FAIL  handoff-manifest tnr_stripe/tnr_stripe_fast.lib: missing' $(MANIFEST_BAD).log
	grep -q '^FAIL  handoff-manifest tnr_top/tnr_top.v: empty' $(MANIFEST_BAD).log

# Our SRAM model against the kit's behavioural core, in lock-step on random
# access at all three sizes. The bad run compares a copy of the model with
# its BIST port clocked from A_CLK alone (tests/cases).
SRAM_MODEL_OUT = $(CHECKS_OUT)/sram_model
sram_model_compare = mkdir -p $(1) && rm -f $(1)/sim.log $(1)/exit_status && \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(1)/obj --top-module tnr_sram_model_tb -o bench \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(2) $(PROJECT)/tb/tnr_sram_model_tb.sv > $(1)/build.log 2>&1 && \
  $(1)/obj/bench > $(1)/sim.log 2>&1; status=$$?; \
  test -f $(1)/sim.log && { echo $$status > $(1)/exit_status; echo "bench exit $$status"; }; \
  grep -E '^(pair|PASS|FAIL)|A_DOUT' $(1)/sim.log | head -20; \
  test $$status -eq 0 && grep -q '^PASS  sram-model' $(1)/sim.log

.PHONY: check-sram-model check-sram-model-bad
check-sram-model:
	@$(call sram_model_compare,$(SRAM_MODEL_OUT)/own,$(PROJECT)/tb/tnr_sram_model.sv)

check-sram-model-bad:
	rm -rf $(SRAM_MODEL_OUT)/one_clock && mkdir -p $(SRAM_MODEL_OUT)/one_clock/tb
	cp $(PROJECT)/tb/tnr_sram_model.sv $(SRAM_MODEL_OUT)/one_clock/tb/
	patch -s -p1 -d $(SRAM_MODEL_OUT)/one_clock < $(PROJECT)/tests/cases/sram_model_one_clock.patch
	@! ( $(call sram_model_compare,$(SRAM_MODEL_OUT)/one_clock/sim,$(SRAM_MODEL_OUT)/one_clock/tb/tnr_sram_model.sv) )
	test "$$(cat $(SRAM_MODEL_OUT)/one_clock/sim/exit_status)" -ne 0
	grep -q '^FAIL  sram-model' $(SRAM_MODEL_OUT)/one_clock/sim/sim.log

# Own checks beside sign-off, each with a run on a bad input
.PHONY: checks check-reset-x check-reset-x-netlist check-reset-x-bad check-bench-x check-bench-x-bad check-bench-status-bad check-hold-area check-hold-area-bad check-channels check-channels-bad check-throughput check-throughput-bad
checks: check-reset-x check-reset-x-netlist check-reset-x-bad check-bench-x check-bench-x-bad check-bench-status-bad check-hold-area check-hold-area-bad check-channels check-channels-bad

check-reset-x: tools-check-reset-x
check-reset-x-netlist: tools-check-reset-x-netlist
check-reset-x-bad: tools-check-reset-x-bad
check-bench-x: tools-check-bench-x
check-bench-x-bad: tools-check-bench-x-bad
check-bench-status-bad: tools-check-bench-status-bad

# Hold repair ends at global route, so that stage is read at both levels.
HOLD_STAGE ?= global_routed
CHANNEL_STAGE ?= placed
openroad_check = CHECK_LEFS="$(2)" CHECK_DEF=$(3) CHECK_NAME=$(1) \
  openroad -no_init -exit $(PROJECT)/scripts/$(4) > $(5) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)|^      ' $(5); test $$status -eq 0 && grep -q '^PASS' $(5)

check-hold-area:
	mkdir -p $(CHECKS_OUT)/hold_area
	@status=0; \
	$(call openroad_check,tnr_stripe,$(STRIPE_LEFS),$(BUILD)/tnr_stripe/$(HOLD_STAGE).def,check_hold_area.tcl,$(CHECKS_OUT)/hold_area/tnr_stripe.log) || status=1; \
	$(call openroad_check,tnr_top,$(TOP_LEFS),$(BUILD)/tnr_top/$(HOLD_STAGE).def,check_hold_area.tcl,$(CHECKS_OUT)/hold_area/tnr_top.log) || status=1; \
	exit $$status

check-hold-area-bad:
	mkdir -p $(CHECKS_OUT)/hold_area
	CHECK_LEFS="$(STRIPE_LEFS)" CHECK_DEF=$(BUILD)/tnr_stripe/$(HOLD_STAGE).def BAD_DEF=$(CHECKS_OUT)/hold_area/padded.def \
	  openroad -no_init -exit $(PROJECT)/tests/cases/hold_area_padded.tcl > $(CHECKS_OUT)/hold_area/padded.log 2>&1
	@! ( $(call openroad_check,padded,$(STRIPE_LEFS),$(CHECKS_OUT)/hold_area/padded.def,check_hold_area.tcl,$(CHECKS_OUT)/hold_area/padded.check) )
	grep -q '^FAIL  hold-area padded' $(CHECKS_OUT)/hold_area/padded.check

check-channels:
	mkdir -p $(CHECKS_OUT)/channels
	@$(call openroad_check,tnr_top,$(TOP_LEFS),$(BUILD)/tnr_top/$(CHANNEL_STAGE).def,check_channels.tcl,$(CHECKS_OUT)/channels/tnr_top.log)

check-channels-bad:
	mkdir -p $(CHECKS_OUT)/channels
	CHECK_LEFS="$(TOP_LEFS)" CHECK_DEF=$(BUILD)/tnr_top/$(CHANNEL_STAGE).def BAD_DEF=$(CHECKS_OUT)/channels/swapped.def \
	  openroad -no_init -exit $(PROJECT)/tests/cases/channels_swapped.tcl > $(CHECKS_OUT)/channels/swapped.log 2>&1
	@! ( $(call openroad_check,swapped,$(TOP_LEFS),$(CHECKS_OUT)/channels/swapped.def,check_channels.tcl,$(CHECKS_OUT)/channels/swapped.check) )
	grep -q '^FAIL  channels order' $(CHECKS_OUT)/channels/swapped.check
	grep -q '^FAIL  channels u_stripe1-u_stripe3' $(CHECKS_OUT)/channels/swapped.check

# Formal proof that the offset unit's residual queue never overflows within
# the input contract (formal/README.rst), and the same proof with a port debt
# one entry too high, which must end in an overflow trace
FORMAL_OUT ?= $(BUILD)/formal
QUEUE_ASSERT_LINE = $(shell grep -n 'assert (!qovf_set)' $(PROJECT)/formal/tnr_offset_queue_props.sv | cut -d: -f1)
.PHONY: prove-queue prove-queue-bad

prove-queue:
	mkdir -p $(FORMAL_OUT)
	cd $(PROJECT)/formal && sby -f -d $(FORMAL_OUT)/queue_stream tnr_offset_queue_stream.sby > $(FORMAL_OUT)/queue_stream.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' $(FORMAL_OUT)/queue_stream.log; test $$status -eq 0
	cd $(PROJECT)/formal && sby -f -d $(FORMAL_OUT)/queue tnr_offset_queue.sby > $(FORMAL_OUT)/queue.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' $(FORMAL_OUT)/queue.log; test $$status -eq 0
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_OUT)/queue_stream.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_OUT)/queue.log

prove-queue-bad:
	mkdir -p $(FORMAL_OUT)
	cd $(PROJECT)/tests/cases && sby -f -d $(FORMAL_OUT)/queue_bad offset_queue_debt_limit.sby > $(FORMAL_OUT)/queue_bad.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' $(FORMAL_OUT)/queue_bad.log; test $$status -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_OUT)/queue_bad.log
	grep -q 'failed assertion .* at tnr_offset_queue_props.sv:$(QUEUE_ASSERT_LINE)\.' $(FORMAL_OUT)/queue_bad.log

# The proof's clock gate model against a clock enable, and a gate whose latch
# is open in the wrong phase, which must fail
.PHONY: prove-gate-model prove-gate-model-bad

prove-gate-model:
	mkdir -p $(FORMAL_OUT)
	cd $(PROJECT)/formal && sby -f -d $(FORMAL_OUT)/gate_model tnr_clock_gate_enable.sby > $(FORMAL_OUT)/gate_model.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' $(FORMAL_OUT)/gate_model.log; test $$status -eq 0
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_OUT)/gate_model.log

prove-gate-model-bad:
	mkdir -p $(FORMAL_OUT)
	cd $(PROJECT)/tests/cases && sby -f -d $(FORMAL_OUT)/gate_model_bad clock_gate_open_high.sby > $(FORMAL_OUT)/gate_model_bad.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' $(FORMAL_OUT)/gate_model_bad.log; test $$status -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_OUT)/gate_model_bad.log
	grep -q 'failed assertion .* at tnr_clock_gate_enable.sv:' $(FORMAL_OUT)/gate_model_bad.log

# Both levels from a clean checkout to sign-off, with the own checks
signoff:
	bash scripts/signoff.sh

# Checks of every landing; .ci/run calls this
.PHONY: ci
ci:
	bash scripts/ci.sh
