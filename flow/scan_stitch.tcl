# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net through buffers and inverters to the flops it feeds
proc flops_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Find the reset synchronizer
# Its first stage must be followed by its second stage in the chain, so that its output feeds that flop and nothing else.
set first_stage [flops_fed_by [[$block findBTerm rst_n] getNet]]
if {[llength $first_stage] != 1} {
  error "scan stitch: rst_n reaches [llength $first_stage] flops, expected the synchronizer's first stage"
}
set second_stage [flops_fed_by [[$first_stage findITerm QN] getNet]]
if {[llength $second_stage] != 1} {
  error "scan stitch: the synchronizer's first stage feeds [llength $second_stage] flops"
}
puts "Scan stitch: synchronizer [$first_stage getName] then [$second_stage getName]"

# Collect the scan flops from west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set total [llength $flops]

# Cut them into columns of equal length
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# Keep both synchronizer stages in one chain
set home -1
set away -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach entry [lindex $chains $chain] {
    if {[lindex $entry 2] eq $first_stage} {
      set home $chain
    }
    if {[lindex $entry 2] eq $second_stage} {
      set away $chain
      set second_entry $entry
    }
  }
}
if {$home != $away} {
  set home_chain [lindex $chains $home]
  set away_chain [lindex $chains $away]
  set index [expr {[lindex [lindex $home_chain end] 2] eq $first_stage ? [llength $home_chain] - 2 : [llength $home_chain] - 1}]
  set moved [lindex $home_chain $index]
  lset chains $home [lreplace $home_chain $index $index $second_entry]
  set away_index [lsearch -exact $away_chain $second_entry]
  lset chains $away [lreplace $away_chain $away_index $away_index $moved]
}

# Order each chain down its west half and up its east half
# Both ends then lie near the north edge, where the scan pins are.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lsort -integer -index 0 [lindex $chains $chain]]
  set half [expr {[llength $members] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $members $half end]]
  set order {}
  foreach entry [concat $down $up] {
    set inst [lindex $entry 2]
    if {$inst ne $second_stage} {
      lappend order $inst
    }
    if {$inst eq $first_stage} {
      lappend order $second_stage
    }
  }

  # Feed the first flop from scan_in through a port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[center [lindex $order 0]]
  $buffer setPlacementStatus PLACED
  [[lindex $order 0] findITerm SI] connect $buffered

  # Link each flop's output to the next flop's scan input
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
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

  # Drive scan_out from the last flop, in place of the tie
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$output getNet]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[center $previous]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Scan stitch: chain %2d has %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [$previous getName]]
}

# Remove ties left driving nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "Scan stitch: removing idle tie [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
