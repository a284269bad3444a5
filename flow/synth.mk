# Synthesis settings

export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

# Adders are mapped from generic gates by ABC, not by the stock full-adder map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module keeps its hierarchy, so the cell report has a line for each unit and cell names carry their unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR = /
