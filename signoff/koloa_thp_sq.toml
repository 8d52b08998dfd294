# -----------------------------------------------------------------------------
# koloa_thp_sq.toml    Sign-off configuration of the square derivative
# -----------------------------------------------------------------------------

# The RTL of release 2.0 at the 140 MHz grade, laid out in a square die of
# its own. Its layout is built in build/koloa_thp_sq, apart from release
# 2.0's, and keeps the top cell name koloa_thp; only the hand-off views are
# named koloa_thp_sq.
include = ["signoff/koloa_thp_sq.limits.toml", "signoff/koloa_thp_block.toml"]
name    = "koloa_thp_sq"
design  = "design.json"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

[files]
synth = "build/koloa_thp_sq/flow/results/1_synth.v"
def   = "build/koloa_thp_sq/flow/results/6_final.def"
gds   = "build/koloa_thp_sq/flow/results/6_final.gds"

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
# Goals
# -----------------------------------------------------------------------------

# Workload power at typical, the bar of the 140 MHz grade
[[goal]]
figure = "power_mw"
max    = 41.0

# Setup bar of the 140 MHz grade at the slow corner in func mode (Koloa-THP
# Specification, section 7.4), which release 2.0 meets through its 160 MHz
# margin and the derivative must meet on its own
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.5
