# Clock skew across scan steps, against the hold cells on them
#
# A listing for the run record, not a check. A scan step is a flop's output to the next flop's scan input, through
# any buffers and hold cells (instances named hold<N>) between them. Its hold at FF depends on the skew from the
# launching flop's clock pin to the capturing flop's: a capture clock later than the launch clock eats hold slack.
# The listing times the two clock pins of every step at one corner and counts the steps, split by whether the two
# flops hang on one leaf net of the clock tree and by whether hold cells delay the step, once by their skew (capture
# arrival less launch arrival, midway between early and late arrival, as the skew script takes it) and once by the
# clock term of their hold check (the capture's late arrival less the launch's early arrival, less the pessimism
# that the common part of the two clock paths gives back). The two differ by the derates on the clock paths below
# the point where they part.

source scripts/views/common.tcl
source scripts/scan_steps.tcl
source flow/clock_tree_walk.tcl
proc stop {message} {
  puts "SCAN STEP SKEW FAIL: $message"
  exit 1
}

set corner [setting STEP_CORNER]
read_corner $corner
read_database [setting STEP_ODB]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(STEP_PARASITICS)] && $::env(STEP_PARASITICS) ne ""} {
  read_parasitics $::env(STEP_PARASITICS)/$corner.spef
  set parasitics "extracted, $::env(STEP_PARASITICS)/$corner.spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Parasitics: $parasitics"
sta::find_timing

set block [ord::get_db_block]

# Early and late rising clock arrival at a pin, in ps
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      stop "[get_full_name $pin] gets no propagated rising edge of clk"
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  return $times
}

# The clock term of a step's hold check: late capture arrival less early launch arrival, less the pessimism that
# the common part of the two clock paths gives back (its late less its early arrival)
proc hold_clock_term {from to} {
  lassign [arrivals [get_pins [$from getName]/CLK]] launch_early launch_late
  lassign [arrivals [get_pins [$to getName]/CLK]] capture_early capture_late
  set above {}
  foreach driver [clock_tree_above [[$from findITerm CLK] getNet]] {
    dict set above [[$driver getInst] getName] 1
  }
  set credit 0.0
  foreach driver [clock_tree_above [[$to findITerm CLK] getNet]] {
    set name [[$driver getInst] getName]
    if {[dict exists $above $name]} {
      lassign [arrivals [get_pins $name/[[$driver getMTerm] getName]]] common_early common_late
      set credit [expr {$common_late - $common_early}]
      break
    }
  }
  return [list [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}] \
    [expr {$capture_late - $launch_early - $credit}]]
}

# Skew bins in ps, capture less launch
set edges {-20 -10 -5 0 5 10 20 30}
set labels [list "below [lindex $edges 0]"]
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  lappend labels "$low to $high"
}
lappend labels "[lindex $edges end] and above"
proc bin {skew} {
  set index 0
  foreach edge $::edges {
    if {$skew < $edge} {
      break
    }
    incr index
  }
  return [lindex $::labels $index]
}

set steps {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [scan_source $net] from holds
  if {$from eq ""} {
    continue
  }
  set same [expr {[[$from findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  set leaf [expr {$same ? "within a leaf" : "between leaves"}]
  lappend steps [list $leaf $holds {*}[hold_clock_term $from $inst]]
}
if {![llength $steps]} {
  stop "no scan step from one flop to the next was found"
}

puts [format "Scan steps at %s: %d" $corner [llength $steps]]
# Each table counts the steps by one figure, in ps: the skew (capture arrival less launch arrival, midway between
# early and late), or the hold clock term (late capture less early launch, less the common path's pessimism).
foreach {figure column title} {skew 2 "skew, ps" term 3 "clock term, ps"} {
  foreach leaf {"between leaves" "within a leaf"} {
    set counts {}
    set cells {}
    foreach step $steps {
      if {[lindex $step 0] ne $leaf} {
        continue
      }
      set key [bin [lindex $step $column]]
      dict lappend counts $key [expr {[lindex $step 1] > 0}]
      dict incr cells $key [lindex $step 1]
    }
    puts "Steps $leaf, by $figure:"
    puts [format "  %-18s %7s %14s %11s" $title steps "behind cells" "hold cells"]
    foreach key $labels {
      if {![dict exists $counts $key]} {
        continue
      }
      set flags [dict get $counts $key]
      puts [format "  %-18s %7d %14d %11d" $key [llength $flags] [tcl::mathop::+ {*}$flags] [dict get $cells $key]]
    }
  }
}
exit 0
