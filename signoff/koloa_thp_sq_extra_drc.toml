# -----------------------------------------------------------------------------
# koloa_thp_sq_extra_drc.toml    The derivative's configuration with the
# kit's extra DRC rules, for a drc run of its own with --only drc
# -----------------------------------------------------------------------------

include = "signoff/koloa_thp_sq.toml"
name    = "koloa_thp_sq"

[decks]
extra_rules = true
