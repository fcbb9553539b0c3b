include = "signoff/tnr_stripe.limits.toml"
design = "designs/tnr_stripe.json"

[files]
synth = "build/tnr_stripe/synth.v"
def = "build/tnr_stripe/final.def"
gds = "build/tnr_stripe/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tnr_stripe_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tnr_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_stripe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tnr_stripe_capture.sdc"]

# port budgets
# Every port is registered at the stripe's edge, so the top takes 60% of
# each cycle for its own register and wires and the stripe keeps 40%.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 30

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

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "The top's synchronized reset is retimed here by two stages, so every group leaves reset on the same CLK edge."

# scan insertion
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are put in after the floorplan, and the scan ports are tied off in the RTL until then."

# power
# The stripe is tested where it stands, so its activity is that of stripe 0
# in the top's workload run. Power is averaged over the run's steady frame
# alone, as at the top, because start-up and configuration would dilute it.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# goals
# Utilization of the routed stripe, cells and macros over the core: the
# specification's 56%, held below 56.5%
[[goal]]
figure = "utilisation_pct"
max = 56.5
