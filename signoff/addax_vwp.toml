# Addax-VWP sign-off configuration of the base database
# The base database is the flow's routed layout (variant base); -D variant=closed judges the timing ECO on it.

include = ["signoff/addax_vwp.limits.toml", "signoff/addax_vwp.common.toml", "signoff/addax_vwp.modes.toml"]

# Flow variant whose results are judged
[vars]
variant = "base"
