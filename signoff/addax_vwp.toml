# Addax-VWP sign-off configuration of the base database
# The base database is the flow's routed layout (variant base); -D variant=closed judges the timing ECO on it.

include = ["signoff/addax_vwp.limits.toml", "signoff/addax_vwp.common.toml"]

# Flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/addax_vwp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/addax_vwp/$variant/6_final.odb"
gds = "build/flow/results/asap7/addax_vwp/$variant/6_final.gds"
