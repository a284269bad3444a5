# Scan order repair on the routed database
#
# A flop whose data input is the previous flop's output, directly or through one inverter (the reset synchronizer's
# two stages), must follow it in its chain, so that the first stage feeds one flop of its own clock and nothing else. When both stages hang on one clock
# leaf, the regrouping of the chains after the tree could run their group backwards and put the second stage first
# (run R8: u_reset_sync/capture then fed scan_out[4], and sign-off's crossings check failed). eco_scan_pairs finds each
# such pair on one clock leaf that the chain runs in reverse and swaps the two flops in the chain. It returns the nets
# that it changed.

# The scan input pins that a net reaches through buffers, with the nets on the way
proc eco_scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[eco_scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# The scan flop whose data input a load pin is, directly or behind one inverter or buffer, or NULL
proc eco_scan_data_flop {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "D" ? $inst : "NULL"}]
  }
  if {![regexp {^(INV|BUF)} $master]} {
    return NULL
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return NULL
  }
  set flops {}
  foreach load [$output getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {![string match SDFH* [[$load_inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
      return NULL
    }
    lappend flops $load_inst
  }
  return [expr {[llength $flops] == 1 ? [lindex $flops 0] : "NULL"}]
}

proc eco_scan_pairs {} {
  set block [ord::get_db_block]
  set changed {}
  foreach first [$block getInsts] {
    if {![string match SDFH* [[$first getMaster] getName]]} {
      continue
    }
    set first_output [[$first findITerm QN] getNet]
    if {$first_output eq "NULL"} {
      continue
    }
    foreach data [$first_output getITerms] {
      if {[$data isOutputSignal]} {
        continue
      }
      # The second stage's data input, directly or behind one inverter or buffer (the scan flop has only QN)
      set second [eco_scan_data_flop $data]
      if {$second eq "NULL" || $second eq $first} {
        continue
      }
      # Only a pair on one clock leaf is swapped, so that neither new scan step crosses the tree
      if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} {
        continue
      }
      # Reversed: the second stage's scan output reaches the first stage's scan input
      set second_output [[$second findITerm QN] getNet]
      set next [eco_scan_loads $second_output]
      if {[llength $next] != 1 || [[lindex $next 0] getInst] ne $first} {
        continue
      }
      set first_scan [$first findITerm SI]
      set second_scan [$second findITerm SI]
      set into_second [$second_scan getNet]
      set into_first [$first_scan getNet]
      # What the first stage's output fed besides the second stage's data input: the rest of the chain
      set onward_iterms {}
      foreach iterm [$first_output getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $data} {
          lappend onward_iterms $iterm
        }
      }
      set onward_bterms [$first_output getBTerms]
      puts "Scan ECO: [$second getName] ran before [$first getName] in its chain, swapping them"
      $first_scan disconnect
      $first_scan connect $into_second
      $second_scan disconnect
      $second_scan connect $first_output
      foreach iterm $onward_iterms {
        $iterm disconnect
        $iterm connect $into_first
      }
      foreach bterm $onward_bterms {
        $bterm disconnect
        $bterm connect $into_first
      }
      foreach net [list $into_second $into_first $first_output] {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}
