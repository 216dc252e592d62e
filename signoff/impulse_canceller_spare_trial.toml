# ============================================================================
# impulse_canceller_spare_trial.toml  Metal-only trial on a spare buffer
# ============================================================================

# Run by make spare-trial with -D layout=spare_trial: the block's own
# configuration, with the final database as the frozen start.
include = "signoff/impulse_canceller.toml"
name    = "impulse_canceller-spare_trial"

[frozen]
start  = "build/impulse_canceller/final.odb"
keep   = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only change wires a placed spare buffer into a net and changes only metal and via layers"
