# Addax-VWP sign-off configuration of the ECO database at 850 MHz
# The layout handed over is signed off at both speed grades, so this judges the same ECO database as
# addax_vwp_eco.toml, with the limits and modes of the 850 MHz part.

include = ["signoff/addax_vwp_850.limits.toml", "signoff/addax_vwp.common.toml", "signoff/addax_vwp_850.modes.toml",
  "signoff/addax_vwp.eco_database.toml"]
