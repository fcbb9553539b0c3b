# Scan shift simulation of the routed netlists in poppy, untimed and with
# SDF from laypnr's timer. Included by the Makefile after tools.mk and
# checks.mk.

TOP_SIGNOFF ?= $(BUILD)/signoff/tnr_top
STRIPE_SIGNOFF ?= $(BUILD)/signoff/tnr_stripe
SCAN_SHIFT_OUT := $(CHECKS_OUT)/scan_shift
SCAN_SHIFT_BENCH := $(PROJECT)/tb/tnr_scan_shift_tb.sv
SCAN_SHIFT_CHAINS := $(PROJECT)/scripts/scan_chains.py
SCAN_SHIFT_THREADS := 2
SCAN_SHIFT_CORNERS := slow fast
SCAN_SHIFT_STRIPES := u_stripe0 u_stripe1 u_stripe2 u_stripe3

# Untimed runs
# The cell models have no delays, and with the clock trees in zero delay
# the order of events at one clock edge decides whether a flop takes its
# neighbour's old or new Q (Icarus loses bits in chain 0 that way). Every
# flop therefore gets a CLK to Q delay of 0.1 ns from an SDF file, with all
# other cells left at zero, so each flop takes its SCD before any Q moves.
# The file names cell types only (INSTANCE *), and the run checks that the
# simulator applied it to every flop of the netlists.
SCAN_SHIFT_Q_DELAY := 0.1
scan_flop_types = $$(grep -ho '^ sg13g2_s\?df[a-z0-9_]* ' $(1) | sort -u)
scan_q_delay_sdf = { printf '(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "tnr_scan_shift_tb")\n (TIMESCALE 1ns)\n'; \
  for type in $(call scan_flop_types,$(2)); do \
    printf ' (CELL (CELLTYPE "%s") (INSTANCE *)\n  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (%s) (%s)))))\n' \
      $$type $(SCAN_SHIFT_Q_DELAY) $(SCAN_SHIFT_Q_DELAY); \
  done; printf ')\n'; } > $(1)/delays.sdf

# Timed runs
# The timer writes the SDF of the routed netlist with the sign-off
# parasitics and the shift constraints at one corner: folder, corner, top
# netlist (empty for the stripe alone), stripe netlist.
scan_corner_slow := slow_1p08V_125C slow_1p08V_125C
scan_corner_fast := fast_1p32V_m40C fast_1p32V_m55C
scan_corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(word 1,$(scan_corner_$(1))).lib \
  $(call macro_libs,$(STRIPE_MACROS),$(word 2,$(scan_corner_$(1))))
scan_spef = $(patsubst %/layout/final.v,%/parasitics/$(word 1,$(scan_corner_$(2))).spef,$(1))
scan_timing_sdf = for file in $(call scan_corner_libs,$(2)) $(call scan_spef,$(3) $(4),$(2)); do \
    test -f $$file || { echo "FAIL  scan-shift $(5) no $$file"; exit 1; }; \
  done && \
  printf '%s\n' \
    'foreach lib $$::env(SDF_LIBS) { read_liberty $$lib }' \
    'foreach netlist $$::env(SDF_NETLISTS) { read_verilog $$netlist }' \
    'link_design $$::env(SDF_DESIGN)' \
    'read_spef $$::env(SDF_SPEF)' \
    'foreach stripe $$::env(SDF_STRIPES) { read_spef -path $$stripe $$::env(SDF_STRIPE_SPEF) }' \
    'report_parasitic_annotation' \
    'set clock_tree_built 1' \
    'read_sdc $$::env(SDF_SDC)' \
    'write_sdf -divider . -compute_unused_arcs $$::env(SDF_FILE)' > $(1)/write_sdf.tcl && \
  SDF_LIBS="$(call scan_corner_libs,$(2))" SDF_NETLISTS="$(4) $(3)" \
  SDF_DESIGN=$(if $(3),tnr_top,tnr_stripe) SDF_SPEF=$(call scan_spef,$(or $(3),$(4)),$(2)) \
  SDF_STRIPES="$(if $(3),$(SCAN_SHIFT_STRIPES))" SDF_STRIPE_SPEF=$(call scan_spef,$(4),$(2)) \
  SDF_SDC=$(PROJECT)/constraints/$(if $(3),tnr_top,tnr_stripe)_shift.sdc SDF_FILE=$(1)/delays.sdf \
  $(PNR_EXE) -exit -no_init -threads $(SCAN_SHIFT_THREADS) $(1)/write_sdf.tcl > $(1)/write_sdf.log 2>&1 && \
  grep -q '^Found 0 unannotated drivers' $(1)/write_sdf.log && grep -q '^Found 0 partially unannotated drivers' $(1)/write_sdf.log || \
  { tail -20 $(1)/write_sdf.log; echo "FAIL  scan-shift $(5) no SDF with every net annotated"; exit 1; }

# Simulator options: the untimed runs leave the timing checks out, the
# timed ones report them into tchk.txt. -sdf_port_wires applies the wires
# into the output ports as well.
scan_models_untimed = -notimingchecks -sdf tnr_scan_shift_tb=delays.sdf
scan_models_timed = -sdf tnr_scan_shift_tb.level.dut=delays.sdf -sdf_port_wires -tchk_report tchk.txt

# The simulator's annotation line must show the whole file applied
scan_check_untimed = flops=$$(( $(if $(2),$$(grep -c '^ sg13g2_s\?df' $(2)) +) $(if $(2),4,1) * $$(grep -c '^ sg13g2_s\?df' $(3)) )); \
  grep '^\[sdf\]' $(1)/sim.log | grep -q " IOPATH $$flops ($$flops applied);"
scan_check_timed = grep '^\[sdf\]' $(1)/sim.log | grep -E 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' | \
  grep -E 'IOPATH ([0-9]+) \(\1 applied\)' | grep -E 'TIMINGCHECK ([0-9]+) \(\1 applied\)' | grep -E 'INTERCONNECT/PORT ([0-9]+) \(\1 applied, 0 unresolved\)' | grep -q 'parse errors 0;' && \
  grep -q '^\[tchk\] timing checks .*: 0 violation(s)' $(1)/sim.log

# Count the chains of netlist $(2) at level $(3) into folder $(1), four chains a level
scan_chains = python3 $(SCAN_SHIFT_CHAINS) $(2) $(3) 4 > $(1)/$(3)_chains.f 2> $(1)/$(3)_chains.log || \
  { cat $(1)/$(3)_chains.log; echo "FAIL  scan-shift $(4) no chain count of $(2)"; exit 1; }

# Run the bench in folder $(1) on the top netlist $(2) (empty for the stripe
# alone) and the stripe netlist $(3) under the label $(4), untimed or at
# corner $(5), with the SDF changed by the script $(6) if given. Only a
# zero exit with the bench's final PASS line, the whole SDF applied and no
# timing check violation passes. The simulator's exit goes to exit_status,
# which the bad-input target reads.
scan_shift = rm -rf $(1) && mkdir -p $(1) && \
  for netlist in $(2) $(3); do \
    test -f $$netlist || { echo "FAIL  scan-shift $(4) no $$netlist"; exit 1; }; \
  done && \
  $(call scan_chains,$(1),$(3),stripe,$(4)) && \
  { test -z "$(2)" || $(call scan_chains,$(1),$(2),top,$(4)); } && \
  $(if $(5),$(call scan_timing_sdf,$(1),$(5),$(2),$(3),$(4)),$(call scan_q_delay_sdf,$(1),$(2) $(3))) && \
  $(if $(6),python3 $(6) $(2) $(1)/delays.sdf &&) \
  printf '%s\n' $(filter-out -nospecify,$(sim_models)) $(3) $(2) $(SCAN_SHIFT_BENCH) > $(1)/files.f && \
  cat $(1)/*_chains.f >> $(1)/files.f && \
  start=$$(date +%s) && \
  ( cd $(1) && poppy sim -f files.f $(scan_models_$(if $(5),timed,untimed)) --top tnr_scan_shift_tb \
    -G STRIPE_ONLY=$(if $(2),0,1) --seed 1 --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) \
    > sim.log 2>&1 ); status=$$?; echo $$status > $(1)/exit_status; \
  echo "$(4): simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/sim.log"; \
  if test $$status -eq 0 && grep -q '^PASS  scan-shift .*all [0-9]* chains$$' $(1)/sim.log; then \
    grep -E '^(PASS|FAIL)  scan-shift' $(1)/sim.log | sed 's/^\(....\)  scan-shift /\1  scan-shift $(4) /'; \
  else \
    grep '^FAIL  scan-shift' $(1)/sim.log | sed 's/^FAIL  scan-shift /FAIL  scan-shift $(4) /' || \
      { tail -20 $(1)/sim.log; echo "FAIL  scan-shift $(4) no result, simulator exit $$status"; }; \
    exit 1; \
  fi; \
  $(if $(5),$(call scan_check_timed,$(1)),$(call scan_check_untimed,$(1),$(2),$(3))) || \
    { grep -E '^\[(sdf|tchk)\]' $(1)/sim.log | cut -c1-400; echo "FAIL  scan-shift $(4) SDF not applied in full or timing checks violated"; exit 1; }

.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift:
	@status=0; \
	( $(call scan_shift,$(SCAN_SHIFT_OUT)/stripe,,$(STRIPE_SIGNOFF)/layout/final.v,untimed,) ) || status=1; \
	( $(call scan_shift,$(SCAN_SHIFT_OUT)/top,$(TOP_SIGNOFF)/layout/final.v,$(STRIPE_SIGNOFF)/layout/final.v,untimed,) ) || status=1; \
	$(foreach corner,$(SCAN_SHIFT_CORNERS), \
	  ( $(call scan_shift,$(SCAN_SHIFT_OUT)/stripe_$(corner),,$(STRIPE_SIGNOFF)/layout/final.v,$(corner),$(corner)) ) || status=1; \
	  ( $(call scan_shift,$(SCAN_SHIFT_OUT)/top_$(corner),$(TOP_SIGNOFF)/layout/final.v,$(STRIPE_SIGNOFF)/layout/final.v,$(corner),$(corner)) ) || status=1;) \
	exit $$status

# The bench must fail on copies of the top's netlist with one flop left out
# of a chain and with stripe 0's shift clock select tied low (chain 4 then
# shows no length or a wrong one, as the other slots' clocks reach it), untimed, and
# at the fast corner with one flop's clock made late in the SDF
# (tests/cases)
SCAN_SHIFT_BAD := $(SCAN_SHIFT_OUT)/bad
check-scan-shift-bad:
	@test -f $(TOP_SIGNOFF)/layout/final.v || { echo "FAIL  scan-shift bad no $(TOP_SIGNOFF)/layout/final.v"; exit 1; }
	rm -rf $(SCAN_SHIFT_BAD) && mkdir -p $(SCAN_SHIFT_BAD)
	python3 $(PROJECT)/tests/cases/scan_shift_skip_flop.py $(TOP_SIGNOFF)/layout/final.v $(SCAN_SHIFT_BAD)/skip_flop.v
	python3 $(PROJECT)/tests/cases/scan_shift_clock_select.py $(TOP_SIGNOFF)/layout/final.v $(SCAN_SHIFT_BAD)/clock_select.v
	@! ( $(call scan_shift,$(SCAN_SHIFT_BAD)/skip_flop,$(SCAN_SHIFT_BAD)/skip_flop.v,$(STRIPE_SIGNOFF)/layout/final.v,skip-flop,) )
	test "$$(cat $(SCAN_SHIFT_BAD)/skip_flop/exit_status)" -ne 0
	flops=$$(sed -n 's/^+top_flops=//p' $(SCAN_SHIFT_BAD)/skip_flop/top_chains.f) && \
	  grep -q "^FAIL  scan-shift top flops $$((flops - 1)) in chains, netlist has $$flops$$" $(SCAN_SHIFT_BAD)/skip_flop/sim.log
	@! ( $(call scan_shift,$(SCAN_SHIFT_BAD)/clock_select,$(SCAN_SHIFT_BAD)/clock_select.v,$(STRIPE_SIGNOFF)/layout/final.v,clock-select,) )
	test "$$(cat $(SCAN_SHIFT_BAD)/clock_select/exit_status)" -ne 0
	grep -q "^FAIL  scan-shift chain 4 scan_out changed [0-9]* times outside group 1's slot" $(SCAN_SHIFT_BAD)/clock_select/sim.log
	grep -Eq '^FAIL  scan-shift chain 4 (no length found|length [0-9]+, netlist gives [0-9]+ shifts)' $(SCAN_SHIFT_BAD)/clock_select/sim.log
	@! ( $(call scan_shift,$(SCAN_SHIFT_BAD)/late_clock,$(TOP_SIGNOFF)/layout/final.v,$(STRIPE_SIGNOFF)/layout/final.v,late-clock,fast,$(PROJECT)/tests/cases/scan_shift_late_clock.py) )
	test "$$(cat $(SCAN_SHIFT_BAD)/late_clock/exit_status)" -ne 0
	flops=$$(sed -n 's/^+top_flops=//p' $(SCAN_SHIFT_BAD)/late_clock/top_chains.f) && \
	  grep -q "^FAIL  scan-shift top flops $$((flops - 1)) in chains, netlist has $$flops$$" $(SCAN_SHIFT_BAD)/late_clock/sim.log
