# ============================================================================
# impulse_canceller_extra.toml  Sign-off with the kit's extra DRC rules
# ============================================================================

# A release of a block this size leaves the extra rules out, so they are run
# from this variant: signoff run signoff/impulse_canceller_extra.toml --only drc
include = "signoff/impulse_canceller.toml"
name    = "impulse_canceller-extra"

[decks]
extra_rules = true
