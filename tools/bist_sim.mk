# Memory BIST of the flat final netlist in poppy, started and read through
# the TAP. Included after tools.mk and checks.mk.

TOP_SIGNOFF ?= $(BUILD)/signoff/tnr_top
STRIPE_SIGNOFF ?= $(BUILD)/signoff/tnr_stripe
BIST_SIM_OUT := $(CHECKS_OUT)/bist_netlist
BIST_SIM_THREADS := 2
BIST_BENCH := $(PROJECT)/tb/tnr_bist_netlist_tb.sv
BIST_NETLISTS = $(TOP_SIGNOFF)/layout/final.v $(STRIPE_SIGNOFF)/layout/final.v

# Unit delay
# With the kit's zero-delay cells the clock tree has no delay, but every
# buffer of it still costs the simulator an event step, so a flop behind a
# deep branch could take data that a flop on a short branch launched on the
# same edge. An SDF of our own gives every flop 100 ps from CLK to Q and
# leaves all other cells, the clock tree among them, at zero, so each edge
# reaches every flop before any data moves. The SRAM models update their
# output in the non-blocking region, after every clock event of the step.
# The specify blocks must stay in for the SDF to land, so -nospecify is
# taken out of sim_models. A latch would need a delay of its own, so a
# netlist with latches stops the check.
unit_sdf = awk -v design=$(2) 'BEGIN { print "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"" design "\")\n(TIMESCALE 1ns)" } \
  $$1 ~ /^sg13g2_dl[hl]/ { latches++ } \
  $$1 ~ /^sg13g2_s?df[a-z]+_[0-9]+$$/ { name = $$2; sub(/^\\/, "", name); gsub(/[^A-Za-z0-9_]/, "\\\\&", name); \
    printf "(CELL (CELLTYPE \"%s\") (INSTANCE %s)\n  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1))", $$1, name; \
    if ($$1 !~ /q_[0-9]+$$/) printf "\n    (IOPATH (posedge CLK) Q_N (0.1) (0.1))"; \
    print ")))" } \
  END { print ")"; if (latches) { print latches " latches in " FILENAME ", which the unit delay does not cover" > "/dev/stderr"; exit 1 } }' \
  $(1) > $(3)

BIST_SCOPE := tnr_bist_netlist_tb.dut
bist_sdf_args = -sdf $(BIST_SCOPE)=tnr_top_unit.sdf $(foreach stripe,0 1 2 3,-sdf $(BIST_SCOPE).u_stripe$(stripe)=tnr_stripe_unit.sdf)

# Run the bench in folder $(1) on the top netlist $(2) and stripe netlist
# $(3), under the label $(4), for backgrounds 0 to $(5), with the models $(6)
# in place of sim_models if given and the plusargs $(7). A pass needs a zero
# exit, the bench's PASS line, all five SDF annotations complete and no
# timing check violation. The simulator's exit goes to exit_status, which
# the bad-input target reads.
bist_sim = mkdir -p $(1) && rm -f $(1)/sim.log $(1)/result.txt $(1)/timing_checks.txt $(1)/exit_status && \
  $(call unit_sdf,$(2),tnr_top,$(1)/tnr_top_unit.sdf) && $(call unit_sdf,$(3),tnr_stripe,$(1)/tnr_stripe_unit.sdf) && \
  printf '%s\n' $(filter-out -nospecify,$(or $(6),$(sim_models))) $(2) $(3) $(BIST_BENCH) > $(1)/files.f && \
  start=$$(date +%s) && \
  ( cd $(1) && poppy sim -f files.f --top tnr_bist_netlist_tb --seed 1 --threads $(BIST_SIM_THREADS) \
    --build-threads $(BIST_SIM_THREADS) $(bist_sdf_args) -tchk_report timing_checks.txt \
    +last=$(5) +label=$(4) $(7) > sim.log 2>&1 ); status=$$?; echo $$status > $(1)/exit_status; \
  echo "simulation of $(4): $$(( $$(date +%s) - start )) s, exit $$status"; \
  grep -E '^(  u_|BIST of|BENCH)' $(1)/sim.log | head -60; \
  sdf=$$(grep -cE '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\).*parse errors 0' $(1)/sim.log); \
  checks=$$(sed -n 's/^\[tchk\] timing checks .*: \([0-9]*\) violation.*/\1/p' $(1)/sim.log); \
  { test "$$sdf" = 5 || echo "FAIL  bist-netlist $(4) unit delay annotated in $$sdf of 5 scopes"; \
    test "$$checks" = 0 || echo "FAIL  bist-netlist $(4) timing checks: '$$checks' violations (timing_checks.txt)"; \
    grep -E '^(PASS|FAIL)  bist-netlist' $(1)/sim.log; \
    test $$status -eq 0 || grep -q '^FAIL  bist-netlist' $(1)/sim.log || \
      echo "FAIL  bist-netlist $(4) no result, simulator exit $$status"; } > $(1)/result.txt; \
  grep -q . $(1)/result.txt || echo "FAIL  bist-netlist $(4) no result, simulator exit $$status" > $(1)/result.txt; \
  grep -q '^FAIL' $(1)/result.txt && tail -20 $(1)/sim.log | grep -v '^  u_'; \
  cat $(1)/result.txt; \
  test $$status -eq 0 && ! grep -q '^FAIL' $(1)/result.txt && grep -q '^PASS  bist-netlist $(4) ' $(1)/result.txt

bist_inputs = for file in $(1); do test -f $$file || { echo "FAIL  bist-netlist $(2) no $$file"; exit 1; }; done

.PHONY: check-bist-netlist check-bist-netlist-bad
check-bist-netlist:
	@$(call bist_inputs,$(BIST_NETLISTS),final)
	@$(call bist_sim,$(BIST_SIM_OUT)/final,$(TOP_SIGNOFF)/layout/final.v,$(STRIPE_SIGNOFF)/layout/final.v,final,63)

# The check must fail on a copy of the stripe netlist with one read bit of
# the bank-1 SRAM stuck at 0 (tests/cases), with bank 1 of every stripe in
# the fail map and no other fault. Two backgrounds are enough there.
# It must also fail with our SRAM model in place of the kit's and one cell
# of stripe 0's feature buffer stuck at 0 in the BIST run, with that memory
# alone in the fail map and alone wrong at its pins. One background is
# enough there.
BIST_BAD := $(BIST_SIM_OUT)/dout_stuck
BIST_BAD_LINE := FAIL  bist-netlist dout-stuck fail map 22220 (u_stripe0.u_state.g_bank[1] u_stripe1.u_state.g_bank[1] u_stripe2.u_state.g_bank[1] u_stripe3.u_state.g_bank[1])
BIST_CELL := $(BIST_SIM_OUT)/cell_stuck
BIST_CELL_LINE := FAIL  bist-netlist cell-stuck fail map 00008 (u_stripe0.u_feature)
BIST_CELL_PINS := FAIL  bist-netlist cell-stuck march wrong at the pins of 1 of 18 memories
own_sram_models = +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v $(PROJECT)/tb/tnr_sram_model.sv
check-bist-netlist-bad:
	@$(call bist_inputs,$(BIST_NETLISTS),dout-stuck)
	rm -rf $(BIST_BAD) && mkdir -p $(BIST_BAD)
	python3 $(PROJECT)/tests/cases/bist_netlist_stuck_dout.py $(STRIPE_SIGNOFF)/layout/final.v $(BIST_BAD)/tnr_stripe_stuck.v
	@! ( $(call bist_sim,$(BIST_BAD)/sim,$(TOP_SIGNOFF)/layout/final.v,$(BIST_BAD)/tnr_stripe_stuck.v,dout-stuck,1) )
	test "$$(cat $(BIST_BAD)/sim/exit_status)" -ne 0
	grep -qxF '$(BIST_BAD_LINE)' $(BIST_BAD)/sim/result.txt
	test $$(grep -c . $(BIST_BAD)/sim/result.txt) -eq 1
	@! ( $(call bist_sim,$(BIST_CELL),$(TOP_SIGNOFF)/layout/final.v,$(STRIPE_SIGNOFF)/layout/final.v,cell-stuck,0,$(own_sram_models),+stuck=u_stripe0.u_feature:17:45:0) )
	test "$$(cat $(BIST_CELL)/exit_status)" -ne 0
	grep -qxF '$(BIST_CELL_LINE)' $(BIST_CELL)/result.txt
	grep -qxF '$(BIST_CELL_PINS)' $(BIST_CELL)/sim.log
	grep -q '^BENCH ERROR u_stripe0.u_feature .*read of word 17 gave ffffdfffffffffff' $(BIST_CELL)/sim.log
	test $$(grep -c . $(BIST_CELL)/result.txt) -eq 2
