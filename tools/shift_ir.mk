# Static IR drop in scan shift, slot by slot, at the stripe and the top
# level, in OpenROAD. Included by the Makefile after tools.mk and checks.mk.

CHECKS_OUT ?= $(BUILD)/checks
TOP_SIGNOFF ?= $(BUILD)/signoff/tnr_top
STRIPE_SIGNOFF ?= $(BUILD)/signoff/tnr_stripe
SHIFT_IR_OUT = $(CHECKS_OUT)/shift_ir
SHIFT_IR_TAPS ?= $(PROJECT)/signoff/tnr_top.toml
SHIFT_IR_CORNER := typ_1p20V_25C
SHIFT_IR_SESSIONS := 3

# tools.mk defaults STRIPE_VIEWS to the early views, so the final ones are
# taken unless STRIPE_VIEWS comes from the command line or the environment.
shift_ir_views = $(if $(filter command line environment,$(origin STRIPE_VIEWS)),$(STRIPE_VIEWS),$(BUILD)/tnr_stripe)

shift_ir_stripe = SHIFT_IR_LEVEL=stripe \
  SHIFT_IR_LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(STRIPE_MACROS))" \
  SHIFT_IR_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SHIFT_IR_CORNER).lib $(call macro_libs,$(STRIPE_MACROS),$(SHIFT_IR_CORNER))" \
  SHIFT_IR_DEF=$(STRIPE_SIGNOFF)/layout/final.def SHIFT_IR_SDC=$(PROJECT)/constraints/tnr_stripe_shift.sdc \
  SHIFT_IR_SPEF=$(STRIPE_SIGNOFF)/parasitics/$(SHIFT_IR_CORNER).spef

shift_ir_top = SHIFT_IR_LEVEL=top \
  SHIFT_IR_LEFS="$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(shift_ir_views)/tnr_stripe.lef" \
  SHIFT_IR_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SHIFT_IR_CORNER).lib $(call macro_libs,$(TOP_MACROS),$(SHIFT_IR_CORNER)) $(shift_ir_views)/tnr_stripe_typ.lib" \
  SHIFT_IR_DEF=$(TOP_SIGNOFF)/layout/final.def SHIFT_IR_SDC=$(PROJECT)/constraints/tnr_top_shift.sdc \
  SHIFT_IR_SPEF=$(TOP_SIGNOFF)/parasitics/$(SHIFT_IR_CORNER).spef

shift_ir_items = sources stripe top_slot0 top_slot1 top_slot2 top_slot3 top_slot4

# Result lines of folder $(1). The tap list passes on a zero exit alone,
# every analysis needs a zero exit, two PASS lines and no FAIL line.
shift_ir_collect = status=0; for item in $(shift_ir_items); do \
    log=$(1)/$$item.log; code=$$(cat $(1)/$$item.status 2>/dev/null || echo none); \
    grep -E '^(PASS|FAIL)|^      ' $$log 2>/dev/null; \
    passes=$$(grep -c '^PASS' $$log 2>/dev/null); \
    if test "$$code" != 0 || grep -q '^FAIL' $$log 2>/dev/null || { test $$item != sources && test "$$passes" != 2; }; then \
      status=1; grep -q '^FAIL' $$log 2>/dev/null || { tail -5 $$log 2>/dev/null; echo "FAIL  shift-ir $$item  no result, exit $$code"; }; \
    fi; \
  done; exit $$status

# Folder, tap list. The stripe runs first because the top's slots take its
# power, then the five slots run three at a time on one thread each.
shift_ir_run = rm -rf $(1) && mkdir -p $(1) && start=$$(date +%s); \
  python3 $(PROJECT)/scripts/shift_ir_sources.py $(2) $(1)/sources.txt > $(1)/sources.log 2>&1; echo $$? > $(1)/sources.status; \
  $(shift_ir_stripe) SHIFT_IR_OUT=$(1) openroad -no_init -threads $(SHIFT_IR_SESSIONS) -exit $(PROJECT)/scripts/check_shift_ir.tcl \
    > $(1)/stripe.log 2>&1; echo $$? > $(1)/stripe.status; \
  printf '%s\n' 0 1 2 3 4 | xargs -P $(SHIFT_IR_SESSIONS) -I {} sh -c '$(shift_ir_top) SHIFT_IR_OUT=$(1) SHIFT_IR_SLOT={} \
    SHIFT_IR_SOURCES=$(1)/sources.txt SHIFT_IR_STRIPE_POWER=$(1)/stripe_power.txt SHIFT_IR_STRIPE_DEF=$(STRIPE_SIGNOFF)/layout/final.def \
    openroad -no_init -threads 1 -exit $(PROJECT)/scripts/check_shift_ir.tcl > $(1)/top_slot{}.log 2>&1; \
    echo $$? > $(1)/top_slot{}.status'; \
  { echo "shift IR at 1x power, $(SHIFT_IR_CORNER) at 1.2 V, activity from random scan data (no shift simulation)"; \
    echo "taps $(2), stripe views $(shift_ir_views)"; \
    ( $(call shift_ir_collect,$(1)) ); echo "status $$?"; } > $(1)/summary.txt; \
  echo "run time $$(( $$(date +%s) - start )) s" >> $(1)/summary.txt; \
  grep -v '^status' $(1)/summary.txt; grep -q '^status 0$$' $(1)/summary.txt

.PHONY: check-shift-ir check-shift-ir-bad tools-check-shift-ir tools-check-shift-ir-bad
check-shift-ir: tools-check-shift-ir
check-shift-ir-bad: tools-check-shift-ir-bad

tools-check-shift-ir:
	@$(call shift_ir_run,$(SHIFT_IR_OUT)/run,$(SHIFT_IR_TAPS))

# The check must fail on the drop, with the taps on their straps, where
# they all sit at the west end of the south edge (tests/cases).
SHIFT_IR_BAD = $(SHIFT_IR_OUT)/corner_taps
tools-check-shift-ir-bad:
	@! ( $(call shift_ir_run,$(SHIFT_IR_BAD),$(PROJECT)/tests/cases/shift_ir_corner_taps.toml) )
	grep -q '^FAIL  shift-ir top slot4 VDD [0-9.]*% (limit 1.0% at 1x), [0-9.]* mV$$' $(SHIFT_IR_BAD)/summary.txt
	grep -q '^PASS  shift-ir stripe slots1-4 VDD ' $(SHIFT_IR_BAD)/summary.txt
