include = "signoff/tnr_top.limits.toml"
design = "designs/tnr_top.json"
# The full run of the top takes long: every tool gets three times its time.
patience = 3

# The stripe's views come from its own run. An early run of the top can
# point this at views of a placed stripe (-D stripe_views=...).
[vars]
stripe_views = "build/tnr_stripe"

[files]
synth = "build/tnr_top/synth.v"
def = "build/tnr_top/final.def"
gds = "build/tnr_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tnr_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tnr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tnr_top_capture.sdc"]

# SCLK is also timed in func and bist, where it only clocks the shift ring
[[timing.clock]]
name = ["sclk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# port budgets of the test interfaces
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["scan_phase"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "bist"]
input_ns = [16.0, 24.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "in_*", "out_ready", "tms", "tdi"]
modes = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = ["scan_out*", "out_*", "tdo"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "in_*", "out_ready", "tms", "tdi", "rst_n", "trst_n"]
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*", "out_*", "scan_phase", "tdo"]
modes = ["capture"]
output_ns = [0.0, 4.0]

# macros
# Our own SRAM model, the kit's behaviour with a stuck-cell hook for the
# BIST run (+stuck)
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/tnr_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/tnr_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/tnr_sram_model.sv"]

[[macro]]
name = "tnr_stripe"
lef = "$stripe_views/tnr_stripe.lef"
gds = "$stripe_views/final.gds"
lib = { slow = "$stripe_views/tnr_stripe_slow.lib", typical = "$stripe_views/tnr_stripe_typ.lib", fast = "$stripe_views/tnr_stripe_fast.lib" }

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "The CLK reset from outside is released through a two-stage synchronizer, and each group retimes it by two more stages."

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "IEEE 1149.1 has TRST asynchronous and the TAP usable from the first TCK edge after it, so trst_n reaches the TAP flops directly. The test controller holds TMS high while it releases trst_n, so the state machine stays in Test-Logic-Reset whichever edge the release meets, and the TAP's registers change only in its Update states."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl[0]*"]
reason = "The BIST start bit crosses from TCK to CLK through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_ctrl*"]
reason = "The last background is held while start is high and is taken only when the synchronized start is accepted."

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done*", "u_bist_ctrl.busy*", "u_status.status*"]
reason = "BIST done and busy and the sticky status flags cross from CLK to TCK through two-flop synchronizers, one per bit."

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_map*"]
reason = "The fail map is loaded only at the end of a run's tail, while done is low, and rst_n does not clear it, so it is stable whenever the synchronized done is high, and it is captured only then."

# scan insertion
# shift-slot phase from power-up with SCLK stopped, and after captures
[[extra_bench]]
top = "tnr_scan_tb"
files = ["tb/tnr_scan_tb.sv"]
plusargs = ["+test=scan_phase"]

# A frame on record 2 with over 127 lines. Its million cycles stay out of
# the twelve runs of the bench, whose time they would raise by a quarter.
[[extra_bench]]
top = "tnr_frame_tb"
files = ["tb/tnr_frame_tb.sv"]
plusargs = ["+case=tests/cases/long_frame +label=long-frame"]

# Frames that start while the learning update before them is owed (streams
# within the input contract, and after a cut frame), and BIST starts as a row
# begins and during its last pixel. Their 1.8 million cycles stay out of the
# twelve runs too.
[[extra_bench]]
top = "tnr_tb"
files = ["tb/tnr_tb.sv"]
plusargs = ["+test=late_lines", "+test=late_blanking", "+test=bist_rows"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are put in after the floorplan, and the scan ports are tied off in the RTL until then."

# power
# Five taps a rail on the TopMetal2 straps nearest the edges of the
# 4600 x 1696 um outline: three on the north side at 1/6, 1/2 and 5/6 of the
# width, two on the south side at 1/3 and 2/3. Each point lies on its
# strap's centre line (VDD at 20 and 1620 um, VSS at 70 and 1670 um).
# Power, and so the drop, is averaged over the workload's last frame, the
# steady window that the bench prints, and not over start-up and
# configuration.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["TopMetal2", 766.7, 1620.0], ["TopMetal2", 2300.0, 1620.0], ["TopMetal2", 3833.3, 1620.0], ["TopMetal2", 1533.3, 20.0], ["TopMetal2", 3066.7, 20.0]]
sources.VSS = [["TopMetal2", 766.7, 1670.0], ["TopMetal2", 2300.0, 1670.0], ["TopMetal2", 3833.3, 1670.0], ["TopMetal2", 1533.3, 70.0], ["TopMetal2", 3066.7, 70.0]]

# decks
# The top is 7.6 mm2; its extra rules run on one core for over an hour, so
# the working runs leave them out as a release does.
[decks]
extra_rules = false
