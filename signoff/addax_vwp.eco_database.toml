# Addax-VWP sign-off settings of the ECO database, shared by its configurations at 800 and 850 MHz
# The IR ECO (make eco) adds supply straps and vias to the base database, the flow's routed layout after its Vt swap
# (variant vt), and writes variant eco. Its targets stand in the specification's Closure section: the virus drop
# under the limit on each rail, setup and hold met in every mode at SS and FF, and clock skew within the limit at
# both corners.

# Flow variant whose results are judged
[vars]
variant = "eco"
# The ECO's start, the base database
start = "vt"

# What the ECO keeps from the base database
[frozen]
start = "build/flow/results/asap7/addax_vwp/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the IR ECO adds only supply shapes and reroutes the signal nets that they displace, so ports, pins, pin order, outline and the logic, scan chains included, stay as the base database has them"

# Hand-off views, committed and held to a fresh build of the ECO database
[[rebuilt]]
committed = "views/addax_vwp.lef"
built = "build/views/eco/addax_vwp.lef"

[[rebuilt]]
committed = "views/addax_vwp_pins.csv"
built = "build/views/eco/addax_vwp_pins.csv"

[[rebuilt]]
committed = "views/addax_vwp_*.lib"
built = "build/views/eco/lib/addax_vwp_*.lib"
