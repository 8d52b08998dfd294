# -----------------------------------------------------------------------------
# koloa_thp.toml    Sign-off configuration of the Koloa-THP block, 140 MHz
# -----------------------------------------------------------------------------

include = ["signoff/koloa_thp.limits.toml", "signoff/koloa_thp_block.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/results/1_synth.v"
def   = "build/flow/results/6_final.def"
gds   = "build/flow/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/koloa_thp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/koloa_thp_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/koloa_thp_capture.sdc"]

# -----------------------------------------------------------------------------
# Goals of the grade
# -----------------------------------------------------------------------------

# Workload power at typical of release 1.2's bar
[[goal]]
figure = "power_mw"
max    = 41.0
