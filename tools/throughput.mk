# Throughput of the RTL over full 320x240 frames in poppy. Included by the
# Makefile after tools.mk and checks.mk.

THROUGHPUT_OUT := $(BUILD)/throughput
THROUGHPUT_THREADS := 4
THROUGHPUT_BENCH := $(PROJECT)/tb/tnr_frame_tb.sv
THROUGHPUT_CASES := $(PROJECT)/tests/cases
THROUGHPUT_MIN_STEADY := 3
# A run takes under half a minute on four threads, so the limit only stops a hung one.
THROUGHPUT_TIMEOUT := 1800

# Run the bench in folder $(1) on case $(2) under the label $(3). A pass
# needs a zero exit within the time limit, no FAIL line, the bench's PASS
# line, and the rate, frame period and at least three steady frames among
# the FIGURE lines. The verdict lines go to result.txt, and the simulator's
# exit to exit_status, which the bad-input target reads.
throughput_sim = rm -rf $(1) && mkdir -p $(1) && \
  for file in $(THROUGHPUT_CASES)/$(2).stim $(THROUGHPUT_CASES)/$(2).pix $(THROUGHPUT_CASES)/$(2).exp; do \
    test -f $$file || { echo "FAIL  throughput $(3) no $$file" | tee $(1)/result.txt; exit 1; }; \
  done && \
  printf '%s\n' $(sim_models) $(TOP_RTL) $(THROUGHPUT_BENCH) > $(1)/files.f && \
  start=$$(date +%s) && \
  ( cd $(1) && timeout $(THROUGHPUT_TIMEOUT) poppy sim -f files.f --top tnr_frame_tb --seed 1 \
    --threads $(THROUGHPUT_THREADS) --build-threads $(THROUGHPUT_THREADS) \
    +case=$(THROUGHPUT_CASES)/$(2) +label=$(3) > sim.log 2>&1 ); status=$$?; echo $$status > $(1)/exit_status; \
  echo "simulation of $(3): $$(( $$(date +%s) - start )) s wall, exit $$status, log $(1)/sim.log"; \
  grep -E '^(frame|input frame|STATUS|FIGURE) ' $(1)/sim.log; \
  steady=$$(sed -n 's/^FIGURE steady_frames \([0-9]*\)$$/\1/p' $(1)/sim.log); \
  { grep -E '^(PASS|FAIL)  throughput' $(1)/sim.log; \
    test $$status -ne 124 || echo "FAIL  throughput $(3) no end within $(THROUGHPUT_TIMEOUT) s"; \
    test $$status -eq 0 || grep -q '^FAIL  throughput' $(1)/sim.log || \
      echo "FAIL  throughput $(3) no result, simulator exit $$status"; \
    grep -q '^FIGURE mpix_per_s [0-9.]*$$' $(1)/sim.log && grep -q '^FIGURE frame_period_cycles [0-9]*$$' $(1)/sim.log || \
      echo "FAIL  throughput $(3) no rate or frame period figure"; \
    test "$${steady:-0}" -ge $(THROUGHPUT_MIN_STEADY) || \
      echo "FAIL  throughput $(3) $${steady:-no} steady frames, $(THROUGHPUT_MIN_STEADY) needed"; \
  } > $(1)/result.txt; \
  grep -q . $(1)/result.txt || echo "FAIL  throughput $(3) no result" > $(1)/result.txt; \
  grep -q '^FAIL  throughput $(3) no result' $(1)/result.txt && tail -20 $(1)/sim.log; \
  cat $(1)/result.txt; \
  test $$status -eq 0 && ! grep -q '^FAIL' $(1)/result.txt && grep -q '^PASS  throughput $(3) ' $(1)/result.txt

check-throughput:
	@$(call throughput_sim,$(THROUGHPUT_OUT)/full_frames,full_frames,full-frames)

# The check must fail on lines every 8,400 cycles (tests/cases), which keep
# the input contract and lose no word but give 4.540 Mpix/s. Only that rate
# line may fail.
THROUGHPUT_BAD_LINE := FAIL  throughput slow-lines 4.540 Mpix/s is below 4.608
check-throughput-bad:
	@! ( $(call throughput_sim,$(THROUGHPUT_OUT)/slow_lines,full_frames_slow,slow-lines) )
	test "$$(cat $(THROUGHPUT_OUT)/slow_lines/exit_status)" -ne 0
	grep -qxF '$(THROUGHPUT_BAD_LINE)' $(THROUGHPUT_OUT)/slow_lines/result.txt
	test $$(grep -c . $(THROUGHPUT_OUT)/slow_lines/result.txt) -eq 1
	grep -q '^STATUS 0.100000$$' $(THROUGHPUT_OUT)/slow_lines/sim.log
