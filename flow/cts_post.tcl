# Clock tree completion

set block [ord::get_db_block]

# Collect the leaf nets of the ungated register tree
# Walk down from a macro's old clock net through the tree's buffers, stopping at clock gates.
proc register_leaves {net} {
  set leaves {}
  set feeds_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set feeds_flops 1
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[register_leaves [$output getNet]]
      }
    }
  }
  if {$feeds_flops} {
    lappend leaves $net
  }
  return $leaves
}

proc distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
  }
  return inf
}

# Give each macro its own leaf next to its clock pin
# The new buffer hangs on the net above the nearest register leaf, so the macro is clocked like the flops around it
# while its pin and the wire to it load no register leaf.
set macro_leaves 0
set clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach entry $::macro_clock_pins {
  lassign $entry inst root
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf [register_leaves $root] {
    set leaf_distance [distance $leaf $x $y]
    if {$leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf for [$inst getName]"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_$macro_leaves"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_leaves"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_leaves
  puts [format "Clock tree: %s on %s, fed from %s beside %s" [$inst getName] [$net getName] [$parent getName] [$best getName]]
}
global_connect
detailed_placement

# Read the constraints again on the built tree
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
