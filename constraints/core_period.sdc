# Core clock period of the speed grade

# Take the period in ps from the configuration (CORE_PERIOD_PS): 1250 for the 800 MHz part, 1176 for the 850 MHz part.
# Without it the period is the 800 MHz part's. Each statement stays on one line, since the hand-off views rewrite
# the constraints line by line.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1250}]
if {![string is double -strict $core_period] || $core_period <= 0 || $core_period > 1250} { error "core clock: CORE_PERIOD_PS '$core_period' is no period in ps up to the 800 MHz part's 1250" }
