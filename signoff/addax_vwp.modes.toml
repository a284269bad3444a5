# Addax-VWP modes at 800 MHz

# Modes, the functional one first
# Each mode's constraints take the core clock period in ps from CORE_PERIOD_PS. It is given here too, although
# 1250 is the constraints' own default, so that a value left in the environment cannot change what is judged.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_PS = "1250" }
