# Hold buffers by the pins they delay, and scan steps by clock leaf
#
# A listing for the run record, not a check. It counts the buffers that hold repair inserted (instances named hold<N>,
# as repair_timing names them) with their area, sorted by the kinds of pin that each buffer's fan-out reaches: scan
# inputs (SI, shift paths), data inputs (D), scan enables (SE), macro pins, logic, or ports. Logic stands for
# register-to-register and port paths through gates. It also counts the scan steps (a flop's output to the next
# flop's scan input) whose two flops hang on different leaf nets of the clock tree, where the skew between leaves
# falls on the step's hold, and the half-perimeter of the scan input nets (between cell centres), which the scan
# order sets.

fconfigure stdout -buffering line
if {![info exists ::env(HOLD_ODB)] || ![file isfile $::env(HOLD_ODB)]} {
  puts "HOLD LISTING FAIL: no database to read (HOLD_ODB)"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source scripts/scan_steps.tcl

# The kinds of non-hold pin that a net reaches through hold buffers
proc reached {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend kinds {*}[reached $output]
      }
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend kinds macro
    } elseif {[string match SDFH* [$master getName]]} {
      lappend kinds [[$iterm getMTerm] getName]
    } else {
      lappend kinds logic
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds port
  }
  return [lsort -unique $kinds]
}

set count 0
set area 0.0
set classes {}
set masters {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set output [[$inst findITerm Y] getNet]
  set kinds [expr {$output eq "NULL" ? "none" : [join [reached $output] +]}]
  dict incr classes $kinds
}
puts [format "Hold buffers: %d, %.1f um2, in %s" $count $area $::env(HOLD_ODB)]
dict for {master number} $masters {
  puts [format "  %-24s %6d" $master $number]
}
puts "By the pins that each buffer's fan-out reaches:"
foreach entry [lsort -integer -decreasing -index 1 [lmap {key value} $classes {list $key $value}]] {
  puts [format "  %-24s %6d" {*}$entry]
}

# Scan steps, with hold buffers looked through
set steps 0
set crossing 0
set delayed_crossing 0
set delayed_same 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set from [lindex [scan_source $net] 0]
  if {$from eq ""} {
    continue
  }
  incr steps
  set delayed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set delayed 1
    }
  }
  if {[[$from findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    incr crossing
    incr delayed_crossing $delayed
  } else {
    incr delayed_same $delayed
  }
}
if {$steps == 0} {
  puts "HOLD LISTING FAIL: no scan step from one flop to the next was found"
  exit 1
}
puts [format "Scan steps: %d, %d between leaves (%d behind hold buffers), %d within a leaf (%d behind hold buffers)" \
  $steps $crossing $delayed_crossing [expr {$steps - $crossing}] $delayed_same]

# Half-perimeter of the nets that reach scan inputs, the wire that the scan order costs
set scan_nets 0
set scan_hpwl 0.0
foreach net [$block getNets] {
  set reaches 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      set reaches 1
      break
    }
  }
  if {!$reaches} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  incr scan_nets
  set scan_hpwl [expr {$scan_hpwl + double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
puts [format "Scan input nets: %d, %.0f um of half-perimeter between cell centres" $scan_nets $scan_hpwl]
exit 0
