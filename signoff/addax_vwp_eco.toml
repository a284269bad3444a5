# Addax-VWP sign-off configuration of the ECO database at 800 MHz

include = ["signoff/addax_vwp.limits.toml", "signoff/addax_vwp.common.toml", "signoff/addax_vwp.modes.toml",
  "signoff/addax_vwp.eco_database.toml"]
