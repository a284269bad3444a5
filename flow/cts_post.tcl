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

# Move each macro's clock buffer up the tree while the macro is clocked late
# A macro pin sits at the edge of its register leaf's cluster, so its buffer at the leaf level clocked the macros up
# to 60 ps after the mean register. Each step up feeds the buffer from the net above its tree buffer, one buffer
# earlier; the step is kept only when it brings the macro nearer the mean register arrival at the slow corner.
proc slow_latency {latencies} {
  dict for {corner time} $latencies {
    if {[string match -nocase *slow* $corner]} {
      return [expr {$time * 1e12}]
    }
  }
  error "clock tree: no slow-corner latency in $latencies"
}
proc macro_latency {inst} {
  sta::find_timing
  set pin [sta::find_pin "[$inst getName]/clk"]
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [slow_latency [dict get $latencies clk]]
}
set register_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set total 0.0
dict for {pin latencies} $register_latencies {
  set total [expr {$total + [slow_latency $latencies]}]
}
set mean_register [expr {$total / [dict size $register_latencies]}]
puts [format "Clock tree: mean register latency %.1f ps at the slow corner" $mean_register]
for {set index 0} {$index < $macro_leaves} {incr index} {
  set buffer [$block findInst "clkbuf_macro_$index"]
  set inst [lindex [lindex $::macro_clock_pins $index] 0]
  set input [$buffer findITerm A]
  set latency [macro_latency $inst]
  set start $latency
  set steps 0
  while {$latency > $mean_register} {
    set feed [$input getNet]
    set above ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$above eq "" || $above eq "NULL"} {
      break
    }
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
    set moved [macro_latency $inst]
    if {abs($moved - $mean_register) >= abs($latency - $mean_register)} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set latency $moved
    incr steps
  }
  puts [format "Clock tree: %s clocked at %.1f ps, %.1f ps before %d steps up" [$inst getName] $latency $start $steps]
}

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
