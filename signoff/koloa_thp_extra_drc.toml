# -----------------------------------------------------------------------------
# koloa_thp_extra_drc.toml    The block's sign-off configuration with the
# kit's extra DRC rules, for a drc run of its own (make drc-extra)
# -----------------------------------------------------------------------------

include = "signoff/koloa_thp.toml"
name    = "koloa_thp"

[decks]
extra_rules = true
