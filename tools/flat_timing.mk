# Flat static timing of the top with its four stripes, and the separation
# of the shift clocks, in laypnr's timer. Included by the Makefile after
# tools.mk and checks.mk.

CHECKS_OUT ?= $(BUILD)/checks
TOP_SIGNOFF ?= $(BUILD)/signoff/tnr_top
STRIPE_SIGNOFF ?= $(BUILD)/signoff/tnr_stripe
FLAT_OUT = $(CHECKS_OUT)/flat_timing
SHIFT_OUT = $(CHECKS_OUT)/shift_clocks
FLAT_MODES = func bist shift capture
FLAT_CORNERS = slow fast
SHIFT_CORNERS = slow typ fast

# Corners: parasitics and cells, then the SRAMs, whose fast corner is at -55 C
corner_slow = slow_1p08V_125C slow_1p08V_125C
corner_typ = typ_1p20V_25C typ_1p20V_25C
corner_fast = fast_1p32V_m40C fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(word 1,$(corner_$(1))).lib \
  $(call macro_libs,$(STRIPE_MACROS),$(word 2,$(corner_$(1))))
mode_sdc = $(PROJECT)/constraints/tnr_top_$(if $(filter bist,$(1)),func,$(1)).sdc

# One corner per session, because with several loaded a generated clock's
# latency is mixed between them. Each session gets one thread and runs in
# the background: folder, corner, item, script, further variables.
timer_session = ( FLAT_LIBS="$(call corner_libs,$(2))" \
  FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_STRIPE_NETLIST=$(STRIPE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(word 1,$(corner_$(2))).spef \
  FLAT_STRIPE_SPEF=$(STRIPE_SIGNOFF)/parasitics/$(word 1,$(corner_$(2))).spef $(5) \
  $(PNR_EXE) -exit -no_init -threads 1 $(PROJECT)/scripts/$(4) > $(1)/$(3).log 2>&1; \
  echo $$? > $(1)/$(3).status ) &

# folder, corner, mode, constraint files
flat_session = $(call timer_session,$(1),$(2),$(3)_$(2),check_flat_timing.tcl,\
  FLAT_MODE=$(3) FLAT_CORNER=$(2) FLAT_SDC="$(4)" FLAT_REPORT=$(1)/$(3)_$(2).paths)

# folder, corner, constraint files
shift_session = $(call timer_session,$(1),$(2),$(2),check_shift_clocks.tcl,\
  SHIFT_CORNER=$(2) SHIFT_SDC="$(3)" SHIFT_REPORT=$(1)/$(2).registers)

# Result lines of the sessions in folder $(1), items $(2), check $(3). A
# session passes only with a zero exit, a PASS line and no FAIL line.
collect = status=0; for item in $(2); do \
    log=$(1)/$$item.log; code=$$(cat $(1)/$$item.status 2>/dev/null || echo none); \
    grep -E '^(PASS|FAIL)|^      ' $$log 2>/dev/null; \
    if test "$$code" != 0 || ! grep -q '^PASS' $$log || grep -q '^FAIL' $$log; then \
      status=1; grep -q '^FAIL' $$log 2>/dev/null || { tail -5 $$log 2>/dev/null; echo "FAIL  $(3) $$item  no result, exit $$code"; }; \
    fi; \
  done; exit $$status

# folder, items, check: run time and results into summary.txt
summarize = ( $(call collect,$(1),$(2),$(3)) ) > $(1)/summary.txt; status=$$?; \
  echo "run time $$(( $$(date +%s) - start )) s" >> $(1)/summary.txt; cat $(1)/summary.txt; exit $$status

.PHONY: check-flat-timing check-flat-timing-bad check-shift-clocks check-shift-clocks-bad
.PHONY: tools-check-flat-timing tools-check-flat-timing-bad tools-check-shift-clocks tools-check-shift-clocks-bad
check-flat-timing: tools-check-flat-timing
check-flat-timing-bad: tools-check-flat-timing-bad
check-shift-clocks: tools-check-shift-clocks
check-shift-clocks-bad: tools-check-shift-clocks-bad

# Every mode at the slow and fast corners, the four modes of a corner side
# by side
tools-check-flat-timing:
	@rm -rf $(FLAT_OUT)/run && mkdir -p $(FLAT_OUT)/run
	@start=$$(date +%s); \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(FLAT_OUT)/run,$(corner),$(mode),$(call mode_sdc,$(mode)))) wait;) \
	$(call summarize,$(FLAT_OUT)/run,$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode)_$(corner))),flat-timing)

# The check must fail where the hold uncertainty of CLK grows (tests/cases)
FLAT_BAD_SDC = $(call mode_sdc,func) $(PROJECT)/tests/cases/flat_timing_hold_margin.sdc
tools-check-flat-timing-bad:
	@rm -rf $(FLAT_OUT)/bad && mkdir -p $(FLAT_OUT)/bad
	@start=$$(date +%s); \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT_OUT)/bad,$(corner),hold-margin,$(FLAT_BAD_SDC))) wait; \
	! ( $(call summarize,$(FLAT_OUT)/bad,$(foreach corner,$(FLAT_CORNERS),hold-margin_$(corner)),flat-timing) )
	$(foreach corner,$(FLAT_CORNERS),grep -q '^FAIL  flat-timing hold-margin/$(corner)  setup [0-9.]* ns, hold -' $(FLAT_OUT)/bad/summary.txt &&) true

# Shift mode at the slow, typical and fast corners side by side
tools-check-shift-clocks:
	@rm -rf $(SHIFT_OUT)/run && mkdir -p $(SHIFT_OUT)/run
	@start=$$(date +%s); \
	$(foreach corner,$(SHIFT_CORNERS),$(call shift_session,$(SHIFT_OUT)/run,$(corner),$(call mode_sdc,shift))) wait; \
	$(call summarize,$(SHIFT_OUT)/run,$(SHIFT_CORNERS),shift-clocks)

# The check must fail where group 2's clock comes late (tests/cases)
SHIFT_BAD_SDC = $(call mode_sdc,shift) $(PROJECT)/tests/cases/shift_clocks_late_group2.sdc
tools-check-shift-clocks-bad:
	@rm -rf $(SHIFT_OUT)/bad && mkdir -p $(SHIFT_OUT)/bad
	@start=$$(date +%s); \
	$(foreach corner,$(SHIFT_CORNERS),$(call shift_session,$(SHIFT_OUT)/bad,$(corner),$(SHIFT_BAD_SDC))) wait; \
	! ( $(call summarize,$(SHIFT_OUT)/bad,$(SHIFT_CORNERS),shift-clocks) )
	$(foreach corner,$(SHIFT_CORNERS),grep -q '^FAIL  shift-clocks $(corner) 2-3 ' $(SHIFT_OUT)/bad/summary.txt &&) true
	$(foreach corner,$(SHIFT_CORNERS),grep -q '^PASS  shift-clocks $(corner) groups ' $(SHIFT_OUT)/bad/summary.txt &&) true
