# Addax-VWP sign-off configuration of the ECO database
# The IR ECO (make eco) adds supply straps and vias to the base database, the flow's routed layout (variant base),
# and writes variant eco. Its targets stand in the specification's Closure section: the virus drop under the limit
# on each rail, setup and hold met in every mode at SS and FF, and clock skew within the limit at both corners.

include = ["signoff/addax_vwp.limits.toml", "signoff/addax_vwp.common.toml"]

# Flow variant whose results are judged
[vars]
variant = "eco"
# The ECO's start, the base database
start = "base"

[files]
synth = "build/flow/results/asap7/addax_vwp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/addax_vwp/$variant/6_final.odb"
gds = "build/flow/results/asap7/addax_vwp/$variant/6_final.gds"

# What the ECO keeps from the base database
[frozen]
start = "build/flow/results/asap7/addax_vwp/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
# The scan inputs that the scan order repair reconnects: two pipeline pairs of the retire and triangle units, each on
# one clock leaf, which the base database's chains ran backwards, with the flop that followed each pair. Only scan
# inputs change; the functional logic does not.
except = [
  "u_retire.deferred_entry[5]", "u_retire.deferred_entry[9]",
  "u_triangles.close1_entry[5]", "u_triangles.close1_entry[8]", "u_triangles.close1_entry[9]",
  "u_triangles.word_pointer[4]",
]
reason = "the IR ECO adds only supply shapes, reroutes the signal nets that they displace, and puts two pipeline pairs that the chains ran backwards in order in their scan chains, so ports, pins, pin order, outline and the functional logic stay as the base database has them"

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
