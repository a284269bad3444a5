# Clock tree completion

set block [ord::get_db_block]

# Bring each far register leaf buffer to its registers
# The tree builder leaves some leaf buffers of the reuse unit's gated branches at their branch point, up to 66 um from
# the registers that they drive (run R13: the six index registers of reuse entry 20 stand 62 um north of their
# buffer, and their clock pins read 60.2 ps of slew at TT against sign-off's clock slew limit of 60 ps; the four
# nets with the most clock slew at the end of the flow were all such leaves). A stronger buffer does not cure a
# resistive wire: BUFx16f took that net only to 57.0 ps. Each tree buffer whose loads are registers, apart from the
# tree builder's dummy loads, and that stands more than LEAF_PULL_UM from the centre of those registers moves to that
# centre with its dummy loads, so that the long wire lies ahead of the buffer, where it drives one input pin. The
# branch balance below then sees the moved leaves.
set leaf_pull [expr {[info exists ::env(LEAF_PULL_UM)] ? $::env(LEAF_PULL_UM) : 25}]
set dbu [$block getDbUnitsPerMicron]
set pulled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set dummies {}
  set registers 0
  set others 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr registers
    } else {
      incr others
    }
  }
  if {$driver eq "" || $registers == 0 || $others > 0 || [[$driver getMaster] getName] ne $::env(CTS_BUF_LIST)} {
    continue
  }
  set box [$driver getBBox]
  set x [expr {$sum_x / $registers}]
  set y [expr {$sum_y / $registers}]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) \
    / double($dbu)}]
  if {$distance <= $leaf_pull} {
    continue
  }
  foreach inst [list $driver {*}$dummies] {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  incr pulled
  puts [format "Clock tree: %s moved %.1f um to its %d registers on %s, with %d dummy loads" [$driver getName] \
    $distance $registers [$net getName] [llength $dummies]]
}
puts "Clock tree: $pulled leaf buffers moved to their registers, farther than $leaf_pull um"
detailed_placement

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

# Give each macro a branch of two buffers
# The first buffer hangs on the net above the nearest register leaf's parent buffer and stands beside that buffer, so
# it stretches no register net. The second stands at the macro pin and drives the pin's 25 fF over a short wire. One
# buffer beside the leaf, driving the pin over up to 70 um, clocked the macros 30 to 50 ps after the registers.
set macro_leaves 0
set ::clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: net [$net getName] has no driving cell"
}
proc add_buffer {name location input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::clock_buffer $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}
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
  set parent_buffer [driver [[[driver $best] findITerm A] getNet]]
  set feed [[$parent_buffer findITerm A] getNet]

  # Build the branch
  set branch [odb::dbNet_create $block "clknet_macro_branch_$macro_leaves"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_leaves"]
  $branch setSigType CLOCK
  $net setSigType CLOCK
  add_buffer "clkbuf_macro_$macro_leaves" [$parent_buffer getLocation] $feed $branch
  add_buffer "clkbuf_macro_pin_$macro_leaves" [list $x $y] $branch $net
  [$inst findITerm clk] connect $net
  incr macro_leaves
  puts [format "Clock tree: %s on %s, fed from %s beside %s" [$inst getName] [$net getName] [$feed getName] \
    [$parent_buffer getName]]
}
# Order the scan chains by clock leaf, now that the leaves exist
source $::env(SCAN_ORDER_TCL)

global_connect
detailed_placement

# Read the constraints again on the built tree
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Move each macro's clock buffer up the tree while the macro is clocked late
# Each step up feeds the branch from the net above its tree buffer, one buffer earlier. A step is kept only when it
# brings the macro nearer the mean register arrival at the slow corner.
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

# Balance the clock gates' branches and the macros against the ungated register tree
# The tree builder delays the ungated tree by a chain of buffers at its root and leaves gated branches up to 100 ps
# earlier than its latest registers (run R8: 105.9 ps of skew at SS on the extracted wires). The balance of
# flow/skew_balance.tcl delays each early gate or macro by buffers in front of its clock pin, before hold and setup are
# repaired, so that the repairs see the balanced arrivals and the new buffers are routed with the rest of the tree.
set ::skew_buffer_prefix clkbuf_balance
source [file join [file dirname [info script]] skew_balance.tcl]
set balanced [skew_balance $::env(CTS_SKEW_TARGET)]
puts "Clock tree: balance touched [llength $balanced] cells"
detailed_placement
estimate_parasitics -placement

# Repair setup and hold on the tree
# The platform bars every fractional-drive (xp) cell, and with it the hold delay cells HB1xp67 to HB4xp67. They are
# freed for this repair alone: on one placement they gave hold repair 1,135 cells of 116 um2 where plain buffers took
# 2,072 cells of 151 um2. Freed for the whole flow (run R6), they also became the port buffers, and the scan_clk
# input and every data port gained a delay cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
