# =============================================================================
# whitchurch_fdc_eco_round1.toml : sign-off of the first ECO round alone
# =============================================================================

# The revision's settings, with results set to the first round's variant
# folder by make signoff-eco-round1
include = ["signoff/whitchurch_fdc_eco.toml"]
