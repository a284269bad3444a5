# The clock tree's cells above a net
#
# Returns the output terminals of the cells that drive the net and each net above it, nearest first. A clock gate
# passes the clock from CLK to GCLK, a buffer or inverter from A to Y. The walk ends at a net without a driver (a
# port) or at a cell with neither input, the clock mux behind the clock ports, which every register shares.
proc clock_tree_above {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain $driver
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}
