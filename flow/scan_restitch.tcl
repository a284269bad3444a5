# Scan chain order by clock leaf
#
# The chains are stitched by location after global placement, before the clock tree exists. Each step from a flop to
# the next scan input then crossed from one leaf clock net to another in 72% of the 8,191 steps of run R2, and those
# crossings carry the skew between leaves: 3,654 of them missed the hold margin before repair, and no step inside one
# leaf did. This pass keeps each chain's members and regroups them by the leaf net that clocks them: the groups follow
# in the order of their first place in the old chain, and each group keeps its old order. Only the steps between
# groups still cross leaves. Ordered by their mean place instead (run R6), groups that lie in both halves of a
# column all fell in the middle of the chain, and the scan input nets doubled in length: on the tree of run R2 that
# order gave 74,997 um of half-perimeter against 37,241 um before, and this one 54,732 um.

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan inputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# The pin on a flop's output net that leads to a scan_out port through buffers
proc port_feed {net port_net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq $port_net || ($output ne "NULL" && [port_feed $output $port_net] ne "")} {
      return $iterm
    }
  }
  return ""
}

# Remove a buffer that no longer drives anything, and the buffers before it that then drive nothing
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  puts "Scan order: removing idle buffer [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    prune $input
  }
}

proc unit_place {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

set max_step [expr {20 * [$block getDbUnitsPerMicron]}]
set total_before 0
set total_after 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]

  # Walk the chain from its scan input
  set head [scan_loads [$port getNet]]
  if {[llength $head] != 1} {
    error "scan order: scan_in\[$chain\] reaches [llength $head] scan inputs"
  }
  set head [lindex $head 0]
  set order {}
  set inst [$head getInst]
  while {1} {
    lappend order $inst
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      error "scan order: chain $chain stops at [$inst getName]"
    }
    set next [scan_loads $output]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      error "scan order: [$inst getName] feeds [llength $next] scan inputs"
    }
    set inst [[lindex $next 0] getInst]
    if {[llength $order] > 100000} {
      error "scan order: chain $chain does not end"
    }
  }
  set tail_feed [port_feed [[[lindex $order end] findITerm QN] getNet] $out_net]
  if {$tail_feed eq ""} {
    error "scan order: chain $chain does not end at scan_out\[$chain\]"
  }

  # Keep a flop whose data input is the previous flop's output right after it (the reset synchronizer)
  # The pair is one unit also when both flops hang on one leaf, and the data input is followed through the inverter
  # that the flow puts behind each scan flop: in run R8 it was not, the pair fell into one leaf's group as two units,
  # the group ran backwards, and the second stage came first.
  set units {}
  set previous ""
  foreach inst $order {
    set data [[$inst findITerm D] getNet]
    # The data input comes from the previous flop directly or through one inverter or buffer, since the scan flop
    # has only an inverting output
    set source NULL
    if {$data ne "NULL" && [scan_driver $data] ne "NULL"} {
      set source [[scan_driver $data] getInst]
      if {[regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
        set input [[$source findITerm A] getNet]
        set source [expr {$input ne "NULL" && [scan_driver $input] ne "NULL" ? [[scan_driver $input] getInst] : "NULL"}]
      }
    }
    if {$previous ne "" && $source eq $previous} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
    set previous $inst
  }

  # Group the units by leaf net, in the order of their first place in the chain
  # A leaf's flops can lie in both halves of the chain's column. A unit that lies more than 20 um from the last unit
  # of its leaf's group starts a new group of that leaf, so that no scan step spans the column: in run R6, without
  # this split, the scan input nets doubled in length.
  set groups {}
  set index 0
  set last {}
  set split 0
  foreach unit $units {
    set leaf [[leaf_net [lindex $unit 0]] getName]
    lassign [unit_place $unit] x y
    if {[dict exists $last $leaf]} {
      lassign [dict get $last $leaf] key lx ly
      if {abs($x - $lx) + abs($y - $ly) > $max_step} {
        set key "$leaf/[incr split]"
      }
    } else {
      set key $leaf
    }
    dict set last $leaf [list $key $x $y]
    dict lappend groups $key $unit
    dict lappend places $key $index
    incr index
  }
  set keyed {}
  dict for {key members} $groups {
    set places_of [dict get $places $key]
    lappend keyed [list [tcl::mathfunc::min {*}$places_of] $key]
  }
  # Each group runs from the end nearer the previous group's last flop
  # Leaves interleave along a chain, so a group that always ran in the old order would start back where the previous
  # group started and leave a step as long as the stretch they share.
  set by_place [lsort -real -index 0 $keyed]
  set new_order {}
  set previous ""
  foreach entry $by_place {
    set members [dict get $groups [lindex $entry 1]]
    if {$previous ne ""} {
      lassign [unit_place [list $previous]] px py
      lassign [unit_place [lindex $members 0]] fx fy
      lassign [unit_place [lindex $members end]] lx ly
      if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
        set members [lreverse $members]
      }
    }
    foreach unit $members {
      lappend new_order {*}$unit
    }
    set previous [lindex $new_order end]
  }
  unset places

  # Count the steps that cross from one leaf to another
  set before 0
  set after 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[leaf_net [lindex $order $i]] ne [leaf_net [lindex $order [expr {$i - 1}]]]} {
      incr before
    }
    if {[leaf_net [lindex $new_order $i]] ne [leaf_net [lindex $new_order [expr {$i - 1}]]]} {
      incr after
    }
  }
  incr total_before $before
  incr total_after $after

  # Relink the chain
  set first_net [[$head getInst] findITerm SI]
  set in_net [$first_net getNet]
  set pruned {}
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne $in_net} {
      lappend pruned $old
    }
  }
  [[lindex $new_order 0] findITerm SI] connect $in_net
  set previous [lindex $new_order 0]
  foreach inst [lrange $new_order 1 end] {
    set output [$previous findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$previous getName]_scan"]
    }
    [$inst findITerm SI] connect [$output getNet]
    set previous $inst
  }
  set output [$previous findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$previous getName]_scan"]
  }
  $tail_feed disconnect
  $tail_feed connect [$output getNet]
  foreach net $pruned {
    prune $net
  }
  puts [format "Scan order: chain %2d, %d flops in %d leaf groups, %d leaf crossings before and %d after" \
    $chain [llength $new_order] [dict size $groups] $before $after]
  incr chain
}
if {$chain == 0} {
  error "scan order: no scan_in ports"
}

# Remove nets that no longer connect anything
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Scan order: $total_before leaf crossings before and $total_after after, in $chain chains"
