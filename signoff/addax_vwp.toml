# Addax-VWP sign-off configuration of the base database
# The base database is the flow's routed layout after the Vt swap of its slowest paths (variant vt); -D variant=base
# judges the flow's layout before it.

include = ["signoff/addax_vwp.limits.toml", "signoff/addax_vwp.common.toml", "signoff/addax_vwp.modes.toml"]

# Flow variant whose results are judged
[vars]
variant = "vt"
