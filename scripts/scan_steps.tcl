# Scan steps through hold cells and buffers, shared by the hold listings

# A hold cell, as repair_timing names them
proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# The flop that drives a scan input net through buffers and hold cells, and the number of hold cells on the way
# The flop is "" where the net comes from anything else.
proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_hold $inst] || [string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL"} {
        return {"" 0}
      }
      lassign [scan_source $input] flop holds
      return [list $flop [expr {$holds + [is_hold $inst]}]]
    }
    return [list [expr {[string match SDFH* $master] ? $inst : ""}] 0]
  }
  return {"" 0}
}
