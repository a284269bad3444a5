# Split the loads of nets whose extracted wires break the slew limit
#
# On the routed database repair_design estimates each net's wires itself, so a long broadcast net that the
# extracted parasitics show over the slew limit at its far loads can read under it there, and stays as it is (run R7:
# 17 loads of one 64-load net at 0.348 ns at FF). slew_split reads the slew of every pin on the loaded parasitics
# against the limit less a margin, and for each net with such a load it splits all the net's loads into groups of at
# most max_group by halving along the longer side of their bounding box, and gives each group a buffer at its centre,
# driven by the net's driver. It returns the names of the new buffers.

proc slew_split {limit_ps margin_pct max_group buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bound [expr {$limit_ps * (100.0 - $margin_pct) / 100.0}]
  # The constraints are in ps; a tighter bound on the design makes the report list the near misses too
  set_max_transition $bound [current_design]
  tee -variable report {report_check_types -max_slew -violators}
  # The limit goes back to the specification's before any repair reads it
  set_max_transition $limit_ps [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  puts [format "Slew split: %d nets with a load over %.0f ps" [dict size $nets] $bound]
  set added {}
  set index 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} {
      puts "Slew split: $name has one load, left as it is"
      continue
    }
    # Halve along the longer side until every group is small enough
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $max_group} {
        lappend done $group
        continue
      }
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $group]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    foreach group $done {
      set x [expr {round([tcl::mathfunc::avg {*}[lmap load $group {lindex $load 1}]]) / double($dbu)}]
      set y [expr {round([tcl::mathfunc::avg {*}[lmap load $group {lindex $load 2}]]) / double($dbu)}]
      set pins [lmap load $group {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
      set buffer "slewbuf_$index"
      insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins -location [list $x $y] \
        -buffer_name $buffer -net_name "${buffer}_net"
      # insert_buffer appends a number to the name it is given: take the name from the load's new driver
      set driver NULL
      foreach iterm [[[lindex $group 0 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match ${buffer}* [$driver getName]]} {
        error "slew split: the loads of $name got no new buffer $buffer"
      }
      lappend added [$driver getName]
      incr index
    }
    puts [format "Slew split: %s, %d loads in %d groups" $name [llength $loads] [llength $done]]
  }
  return $added
}

proc tcl::mathfunc::avg {args} {
  return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}
