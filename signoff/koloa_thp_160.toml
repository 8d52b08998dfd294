# -----------------------------------------------------------------------------
# koloa_thp_160.toml    Sign-off configuration of the 160 MHz speed grade
# -----------------------------------------------------------------------------

# The same layout as koloa_thp.toml, timed at a 6.25 ns core clock and a
# 12.5 ns AXI clock. Its design description gives the bench, the gate-level
# simulation and the workload power the grade's periods.
include = ["signoff/koloa_thp_160.limits.toml", "signoff/koloa_thp_block.toml"]
name    = "koloa_thp_160"
design  = "design_160.json"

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
sdc  = ["constraints/koloa_thp_160_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/koloa_thp_160_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/koloa_thp_160_capture.sdc"]

# -----------------------------------------------------------------------------
# Goals of the grade
# -----------------------------------------------------------------------------

# Workload power at typical: release 1.2's bar of 41.0 mW at the same energy
# per vector, times 160/140
[[goal]]
figure = "power_mw"
max    = 46.9

# Setup room for later metal changes at the slow corner in func mode
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.10
