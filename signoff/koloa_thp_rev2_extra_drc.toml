# -----------------------------------------------------------------------------
# koloa_thp_rev2_extra_drc.toml    The kit's extra DRC rules on the rev2 layout
# -----------------------------------------------------------------------------

# A release of over 10,000 cells leaves the extra rules out, so they run once
# on the final rev2 layout from this configuration, with --only drc
include = "signoff/koloa_thp_rev2.toml"
name    = "koloa_thp_rev2"

[decks]
extra_rules = true
