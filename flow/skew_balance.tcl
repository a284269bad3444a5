# Skew balance of the built clock tree, on the routed database
#
# The tree builder balances the clock gates' branches against the ungated register tree coarsely: it delays the
# whole ungated tree by a chain of buffers at its root, and some gated branches still arrive about 60 ps before its
# latest registers (run R6: 88.6 ps of skew at SS). skew_balance measures the late clock arrival of every register
# and macro clock pin at the loaded slow corner, groups the pins by the clock gate above them (or by macro, or as the
# ungated registers), and then
# - puts a buffer in front of each register clock pin whose clock slew exceeds a bound,
# - takes buffers out of the single-fanout chain at the root of the ungated tree, as long as that lowers the latest
#   arrival, and
# - puts buffers of the same master in front of the clock pin of each gate or macro whose earliest pin lies more than
#   the target below the latest arrival, as many as keep its latest pin at or under the latest arrival, and
# - does the same, with the arrivals measured again, for each leaf net of registers, in front of its driving buffer,
#   and for each register on a net of the tree's trunk, in front of its clock pin.
# It returns the names of the new buffers and of the cells whose clock input net changed, so that their nets are
# routed again. Hold and setup are repaired after it, in the same session.

# Name of the new buffers, unless the caller names them
if {![info exists ::skew_buffer_prefix]} {
  set ::skew_buffer_prefix skewbuf
}

# Late rising arrival of clk at a pin, in ps
proc skew_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# The timing pin of a database pin
proc skew_sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "skew balance: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# The driving instance of a net, or NULL
proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc skew_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc skew_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The group of a clock pin: the clock gate above it, the macro itself, or the ungated registers
proc skew_group {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [list macro [$iterm getInst]]
  }
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    set inst [skew_driver $net]
    if {$inst eq "NULL"} {
      return [list none ""]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate $inst]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list ungated ""]
    }
    set iterm [skew_input $inst]
  }
}

# Arrivals of every register and macro clock pin, by group
# Returns a dict: group key -> {kind owner pin arrivals}, where pin is the clock input that a buffer in front of the
# group would drive: the gate's CLK or the macro's clock pin.
proc skew_groups {} {
  sta::find_timing
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set arrival [skew_arrival $pin]
    if {$arrival eq ""} {
      error "skew balance: [get_full_name $pin] gets no propagated rising edge of clk"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_name [$pin port]]]
    lassign [skew_group $iterm] kind owner
    if {$kind eq "none"} {
      error "skew balance: the clock of [get_full_name $pin] comes from no buffer, gate or mux"
    }
    set key [expr {$owner eq "" ? $kind : "$kind [$owner getName]"}]
    if {![dict exists $groups $key]} {
      set input ""
      if {$kind eq "gate"} {
        set input [$owner findITerm CLK]
      } elseif {$kind eq "macro"} {
        set input $iterm
      }
      dict set groups $key [list $kind $owner $input {}]
    }
    set entry [dict get $groups $key]
    lset entry 3 [concat [lindex $entry 3] [list $arrival]]
    dict set groups $key $entry
  }
  return $groups
}

# Late arrivals of the register clock pins on each leaf net
# Returns a dict: key -> {iterms arrivals}, where iterms are the inputs that a buffer in front of the leaf would drive.
# A leaf net that drives only registers is delayed at its driving buffer's input. The registers on a net that also
# drives buffers of the tree, one level above the leaves, form a leaf of their own and are delayed at their clock pins.
proc skew_leaves {} {
  sta::find_timing
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_name [$pin port]]]
    set net [$iterm getNet]
    set driver [skew_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set trunk 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
        set trunk 1
        break
      }
    }
    if {$trunk} {
      set key "registers on [$net getName]"
      set input $iterm
    } else {
      set key "leaf [$driver getName]"
      set input [skew_input $driver]
    }
    if {![dict exists $leaves $key]} {
      dict set leaves $key [list {} {}]
    }
    set entry [dict get $leaves $key]
    if {$input ni [lindex $entry 0]} {
      lset entry 0 [concat [lindex $entry 0] [list $input]]
    }
    lset entry 1 [concat [lindex $entry 1] [list [skew_arrival $pin]]]
    dict set leaves $key $entry
  }
  return $leaves
}

proc skew_range {groups} {
  set low 1e9
  set high -1e9
  dict for {key entry} $groups {
    foreach arrival [lindex $entry 3] {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

# The single-fanout buffer chain between the clock mux and the ungated tree's first branch
proc skew_root_chain {mux_output_net} {
  set chain {}
  foreach iterm [$mux_output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set candidate {}
    while {[string match BUF* [[$inst getMaster] getName]]} {
      lappend candidate $inst
      set net [[skew_output $inst] getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
    # The chain that leads to ungated registers is the one whose last buffer is no clock gate's
    if {[llength $candidate] > [llength $chain]} {
      set chain $candidate
    }
  }
  return $chain
}

# Take a buffer out: its loads move to its input net, which is routed again
proc skew_remove_buffer {inst} {
  set block [ord::get_db_block]
  set input_net [[skew_input $inst] getNet]
  set output_net [[skew_output $inst] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return [lmap iterm $loads {[$iterm getInst] getName}]
}

# Put a buffer in front of one clock input pin, or of several pins on one net, placed at their centre, and return
# its name
proc skew_insert_buffer {master iterms index} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set name "${::skew_buffer_prefix}_${index}"
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    incr xs $x
    incr ys $y
    $iterm disconnect
    $iterm connect $new_net
  }
  [skew_input $buffer] connect $net
  [skew_output $buffer] connect $new_net
  $buffer setLocation [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $name
}

# Relieve each register clock pin whose slew at the loaded corners exceeds bound_ps
# Such a pin hangs far from its driver on a long net of the tree (run R7: one register on a 16-load net of its gate's
# tree, 68 ps at TT against the limit of 60 ps). When a buffer drives the net, the pins nearer the slow pin than the
# driver move to a copy of that buffer, driven from the same net, so that they keep the tree's depth: in run R20 a
# buffer in front of the one slow pin made it the latest of the block by 25 ps. Otherwise the pin gets a buffer alone.
proc skew_buffer_slow_pins {bound_ps master first_index} {
  set names {}
  set index $first_index
  set split_nets {}
  sta::find_timing
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $bound_ps} {
      continue
    }
    set iterm [$inst findITerm [get_name [$pin port]]]
    set net [$iterm getNet]
    if {[lsearch -exact $split_nets [$net getName]] >= 0} {
      continue
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![[$driver getMaster] isCore] || ![string match BUF* [[$driver getMaster] getName]]} {
      lappend names [skew_insert_buffer $master [list $iterm] $index]
      incr index
      puts [format "Skew balance: %s had %.1f ps of clock slew, a buffer in front of it" [get_full_name $pin] $slew]
      continue
    }

    # Move the far pins to a copy of the driver
    lassign [$iterm getAvgXY] found slow_x slow_y
    if {!$found} {
      set box [$inst getBBox]
      set slow_x [$box xMin]
      set slow_y [$box yMin]
    }
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        set box [[$load getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      if {abs($x - $slow_x) + abs($y - $slow_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend far $load
      }
    }
    if {[llength $far] >= [$net getITermCount] - 1} {
      lappend names [skew_insert_buffer $master [list $iterm] $index]
      incr index
      puts [format "Skew balance: %s had %.1f ps of clock slew, a buffer in front of it" [get_full_name $pin] $slew]
      continue
    }
    set name [skew_insert_buffer [$driver getMaster] $far $index]
    incr index
    set copy [[ord::get_db_block] findInst $name]
    set source [[skew_input $driver] getNet]
    [skew_input $copy] disconnect
    [skew_input $copy] connect $source
    lappend split_nets [$net getName]
    lappend names $name
    puts [format "Skew balance: %s had %.1f ps of clock slew, %d pins of its net moved to a copy of %s" \
      [get_full_name $pin] $slew [llength $far] [$driver getName]]
  }
  return $names
}

proc skew_balance {target_ps {slew_bound_ps 55}} {
  set block [ord::get_db_block]
  set groups [skew_groups]
  lassign [skew_range $groups] low high
  puts [format "Skew balance: %.1f ps at the slow corner before, from %.1f to %.1f ps (late arrival)" \
    [expr {$high - $low}] $low $high]
  set touched {}

  # The root chain of the ungated tree, below the clock mux
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match u_clock_mux/* [$inst getName]] && [skew_output $inst] ne "NULL" \
        && [[skew_output $inst] getNet] ne "NULL"} {
      set net [[skew_output $inst] getNet]
      set candidate [skew_root_chain $net]
      if {[llength $candidate] > [llength $chain]} {
        set chain $candidate
      }
    }
  }
  if {[llength $chain] < 2} {
    error "skew balance: no buffer chain at the root of the ungated tree"
  }
  set master [[lindex $chain 0] getMaster]
  # Delay of one chain buffer: the arrival difference across the last one
  set last [lindex $chain end-1]
  set step [expr {[skew_arrival [skew_sta_pin [skew_output $last]]] - [skew_arrival [skew_sta_pin [skew_input $last]]]}]
  puts [format "Skew balance: root chain of %d buffers (%s), %.1f ps each" [llength $chain] [$master getName] $step]

  # Relieve register clock pins with too much slew first
  set index 1000
  set slow_pins [skew_buffer_slow_pins $slew_bound_ps $master $index]
  lappend touched {*}$slow_pins
  if {[llength $slow_pins]} {
    set groups [skew_groups]
    lassign [skew_range $groups] low high
    puts [format "Skew balance: %.1f ps after buffering %d pins, from %.1f to %.1f ps" [expr {$high - $low}] \
      [llength $slow_pins] $low $high]
  }

  # The latest arrival of each kind
  set ungated_high -1e9
  set other_high -1e9
  dict for {key entry} $groups {
    lassign $entry kind owner pin arrivals
    foreach arrival $arrivals {
      if {$kind eq "ungated" || $kind eq "macro"} {
        set ungated_high [expr {max($ungated_high, $arrival)}]
      } else {
        set other_high [expr {max($other_high, $arrival)}]
      }
    }
  }
  # Take out chain buffers while the ungated tree stays the later side by at least half a step
  set removable [expr {[llength $chain] - 1}]
  set removed 0
  while {$removed < $removable && $ungated_high - ($removed + 1) * $step >= $other_high - $step / 2} {
    incr removed
  }
  # The buffers whose driver and load lie closest together go first, so that the joined wires stay short
  set spans {}
  foreach inst [lrange $chain 0 end-1] {
    set driver [skew_driver [[skew_input $inst] getNet]]
    set load [lindex [lmap iterm [[[skew_output $inst] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
    }] 0]
    lassign [$driver getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    lappend spans [list $inst [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  foreach span [lrange [lsort -integer -index 1 $spans] 0 [expr {$removed - 1}]] {
    set inst [lindex $span 0]
    puts [format "Skew balance: taking %s out of the root chain (driver to load %.1f um)" [$inst getName] \
      [expr {[lindex $span 1] / double([$block getDbUnitsPerMicron])}]]
    lappend touched {*}[skew_remove_buffer $inst]
  }
  if {$removed > 0} {
    set groups [skew_groups]
    lassign [skew_range $groups] low high
    puts [format "Skew balance: %.1f ps after the root chain, from %.1f to %.1f ps" [expr {$high - $low}] $low $high]
  }

  # Delay each early gate or macro, keeping its latest pin at or under the latest arrival
  set floor [expr {$high - $target_ps}]
  set index 0
  dict for {key entry} $groups {
    lassign $entry kind owner pin arrivals
    if {$kind ni {gate macro}} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set early [lindex $arrivals 0]
    set late [lindex $arrivals end]
    if {$early >= $floor} {
      continue
    }
    set count [expr {int(ceil(($floor - $early) / $step))}]
    set room [expr {int(floor(($high - $late) / $step))}]
    set count [expr {min($count, $room)}]
    if {$count <= 0} {
      puts [format "Skew balance: %s from %.1f to %.1f ps, no room to delay it" $key $early $late]
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend touched [skew_insert_buffer $master [list $pin] $index]
      incr index
    }
    puts [format "Skew balance: %s from %.1f to %.1f ps, %d buffers in front of it" $key $early $late $count]
  }
  set gate_buffers $index

  # Delay each early leaf the same way, by buffers in front of its driving buffer
  # A gate's own tree can be unbalanced: in run R8's tree stage one register of the descriptor gate's branch, hung on
  # a net of 10 buffers one level above the branch's leaves, arrived 18 ps before the rest of the branch.
  set groups [skew_groups]
  lassign [skew_range $groups] low high
  set floor [expr {$high - $target_ps}]
  set leaf_buffers 0
  dict for {key entry} [skew_leaves] {
    lassign $entry inputs arrivals
    set arrivals [lsort -real $arrivals]
    set early [lindex $arrivals 0]
    set late [lindex $arrivals end]
    if {$early >= $floor} {
      continue
    }
    # A leaf less than half a buffer under the floor stays as it is
    set count [expr {min(int(round(($floor - $early) / $step)), int(floor(($high - $late) / $step)))}]
    if {$count <= 0} {
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend touched [skew_insert_buffer $master $inputs $index]
      incr index
      incr leaf_buffers
    }
    puts [format "Skew balance: %s from %.1f to %.1f ps, %d buffers in front of it" $key $early $late $count]
  }

  set groups [skew_groups]
  lassign [skew_range $groups] low high
  puts [format "Skew balance: %.1f ps at the slow corner after, from %.1f to %.1f ps, %d buffers out, %d in front of\
    gates and macros, %d in front of leaves, %d in front of register pins (new nets unextracted)" \
    [expr {$high - $low}] $low $high $removed $gate_buffers $leaf_buffers [llength $slow_pins]]
  return [lsort -unique $touched]
}
