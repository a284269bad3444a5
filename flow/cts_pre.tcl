# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19, which the tree is routed on.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the flops. They join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
