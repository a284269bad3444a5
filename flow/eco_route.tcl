# Detailed routing of an ECO's changed nets on a routed database
#
# Used by the IR ECO: placement of the changed cells alone, and routing of the changed nets
# alone. The caller takes the wires off the nets to route and ends the incremental global route; every other net
# keeps its wires, and the detailed router leaves them in place.

# Note each cell's master, before a repair
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize only the cells that are new or resized since eco_masters, and return their names
# Unchanged cells are LOCKED around detailed placement and get their own status back after it, so that the macros
# stay FIRM.
proc eco_place_changed {masters} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $name
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  return $changed
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The signal nets of the cells within distance um of the cells of net
proc eco_neighbour_nets {net distance} {
  set block [ord::get_db_block]
  set margin [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && ![$other isSpecial] && [$other getSigType] ni {POWER GROUND}} {
          dict set nets [$other getName] $other
        }
      }
      break
    }
  }
  return [dict values $nets]
}

# The shapes of a wire, sorted, without their rule marks
# Each is a segment by its layer and ends, a via by its name and point, or a patch by its layer and box. The decoder
# gives a patch's offsets only by reference, which Tcl cannot take, so they are read from the wire's data (a RECT
# opcode, 14, and three operands). The decoder's opcodes are 0 path, 1 junction, 2 short, 3 virtual wire, 4 point,
# 5 point with extension, 6 block via, 7 tech via, 8 patch and 12 end.
proc eco_wire_geometry {wire} {
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set point {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        set point {}
      }
      1 - 2 - 3 {
        error "eco_wire_geometry: a wire holds a junction, short or virtual path, which it does not read"
      }
      4 - 5 {
        set next [expr {$opcode == 5 ? [$decoder getPoint_ext] : [$decoder getPoint]}]
        if {$point ne {}} {
          lappend shapes [list [[$decoder getLayer] getName] {*}[lsort [list $point $next]]]
        }
        set point $next
      }
      6 {
        lappend shapes [list [[$decoder getVia] getName] {*}[lrange $point 0 1]]
      }
      7 {
        lappend shapes [list [[$decoder getTechVia] getName] {*}[lrange $point 0 1]]
      }
      8 {
        lassign $point x y
        lassign [lindex $patches 0] x0 y0 x1 y1
        set patches [lrange $patches 1 end]
        lappend shapes [list [[$decoder getLayer] getName] patch [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return [lsort $shapes]
}

# Give a net its rule back and drop the copy of its wires
proc eco_rule_back {rules_name name} {
  upvar $rules_name rules
  lassign [dict get $rules $name] net rule saved
  $net setNonDefaultRule $rule
  if {$saved ne "NULL"} {
    odb::dbWire_destroy $saved
  }
  dict unset rules $name
}

# Route the nets of reroute (a dict of name and net), and return the dict, the routing runs and the nets added
# Read back from a routed database, the vias and patches at a clock net's pins, which were routed as taper, are
# checked at the tree's double spacing rule, and the router reported nearly a thousand spacing violations there that
# it did not repair (run R4). The rule keeps the default width, so it is taken off the untouched clock nets while
# routing. The router writes the wires of every net back when it ends, and marks a segment with the rule only if its
# net carries one at that moment, so these nets came back with the same shapes and no rule marks (run R10: 5,366
# marked segments on 346 nets before the IR ECO, none after). A copy of their wires is therefore kept before routing
# and put back in place of what the router wrote. On a routed block the router can stop with DRT-1231 on an untouched
# net whose pin has no access point left: that net's wires are destroyed too, with its rule back, and routing runs
# again. It can also leave a rerouted net in two pieces and stop with DRT-0206 (the timing ECO of run R8, since taken out of the flow,
# two nets of resized cells): then the nets of the cells next to that net's cells are routed again too. Violations
# that stay (6 in that run, on M2, M3 and V3 near the same cells) are taken up the same way, from the router's report.
proc eco_detailed_route {reroute report label} {
  set block [ord::get_db_block]
  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $reroute [$net getName]]} {
      set saved NULL
      if {[$net getWire] ne "NULL"} {
        set saved [odb::dbWire_create $block 0]
        $saved append [$net getWire]
      }
      dict set rules [$net getName] [list $net [$net getNonDefaultRule] $saved]
      $net setNonDefaultRule NULL
    }
  }
  puts "$label: spacing rule off [dict size $rules] untouched clock nets while routing"

  set arguments [list -verbose 1 -output_drc $report -drc_report_iter_step 1 -droute_end_iter 24]
  set added 0
  for {set attempt 1} {[catch {tee -variable route_log [list detailed_route {*}$arguments]} message]} {incr attempt} {
    if {$message ni {DRT-1231 DRT-0206} || $attempt == 5} {
      error "$label: detailed routing stopped with $message on attempt $attempt"
    }
    set blocked {}
    if {$message eq "DRT-0206"} {
      # A net whose route the router left in two pieces: the wires of every cell next to its cells are taken off
      # too, so that the router finds room at the pin that it could not reach
      # The router prints the broken nets past the logger, so they are read from the session's log as well
      set text $route_log
      if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
        set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
        if {[file exists $path]} {
          set channel [open $path]
          append text "\n" [read $channel]
          close $channel
        }
      }
      set broken {}
      foreach line [split $text "\n"] {
        if {[regexp {checkConnectivity break, net (\S+)} $line -> name] && $name ni $broken \
            && [$block findNet $name] ne "NULL"} {
          lappend broken $name
        }
      }
      if {$broken eq {}} {
        error "$label: detailed routing stopped with DRT-0206 and named no broken net"
      }
      foreach name $broken {
        puts "$label: $name was left in pieces, routing the nets of its cells' neighbours again"
        foreach net [eco_neighbour_nets [$block findNet $name] 1.5] {
          if {![dict exists $reroute [$net getName]]} {
            dict set reroute [$net getName] $net
            lappend blocked $net
          }
        }
      }
      if {$blocked eq {}} {
        error "$label: detailed routing stopped with DRT-0206 on nets whose neighbours are already rerouted"
      }
      eco_destroy_wires [concat $blocked [lmap name $broken {$block findNet $name}]]
      incr added [llength $blocked]
      continue
    }
    foreach line [split $route_log "\n"] {
      if {![string match {*DRT-1231*} $line]} {
        continue
      }
      foreach word [split $line] {
        set word [string trim $word {.,;:()'"}]
        set net [$block findNet $word]
        if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} {
          set net [$iterm getNet]
        }
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
          dict set reroute [$net getName] $net
          lappend blocked $net
        }
      }
    }
    if {$blocked eq {}} {
      error "$label: detailed routing stopped with DRT-1231 on no net that is not already rerouted"
    }
    foreach net $blocked {
      if {[dict exists $rules [$net getName]]} {
        eco_rule_back rules [$net getName]
      }
      puts "$label: [$net getName] has a pin without access point, routing it again"
    }
    eco_destroy_wires $blocked
    incr added [llength $blocked]
  }

  # Where violations remain, the nets that the router's report names, and the nets of their cells' neighbours, are
  # routed again, up to three times. The routed wires of the other nets stay.
  set violations [drt::detailed_route_num_drvs]
  for {set round 1} {$violations != 0 && $round <= 3} {incr round} {
    set named {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set named $name $net
          }
        }
      }
    }
    close $channel
    if {[dict size $named] == 0} {
      error "$label: $violations routing violations remain, and the report names no signal net"
    }
    set again {}
    dict for {name net} $named {
      dict set again $name $net
      foreach other [eco_neighbour_nets $net 1.0] {
        dict set again [$other getName] $other
      }
    }
    dict for {name net} $again {
      dict set reroute $name $net
      if {[dict exists $rules $name]} {
        eco_rule_back rules $name
      }
    }
    puts "$label: $violations routing violations remain on [dict size $named] nets; routing them and\
      [expr {[dict size $again] - [dict size $named]}] nets of their neighbours again (round $round)"
    eco_destroy_wires [dict values $again]
    incr added [dict size $again]
    tee -variable route_log [list detailed_route {*}$arguments]
    incr attempt
    set violations [drt::detailed_route_num_drvs]
  }
  # Give the untouched clock nets their rule and their own wires back
  # A net whose shapes the router changed keeps the router's wires and is named, and the ECO's net comparison fails
  # on it.
  set restored 0
  set moved {}
  foreach name [dict keys $rules] {
    lassign [dict get $rules $name] net rule saved
    if {$saved ne "NULL" && ![dict exists $reroute $name]} {
      if {[$net getWire] ne "NULL" && [eco_wire_geometry [$net getWire]] eq [eco_wire_geometry $saved]} {
        odb::dbWire_destroy [$net getWire]
        $saved attach $net
        dict set rules $name [list $net $rule NULL]
        incr restored
      } else {
        lappend moved $name
      }
    }
    eco_rule_back rules $name
  }
  puts "$label: wires of $restored untouched clock nets put back as they were"
  if {$moved ne {}} {
    puts "$label: the router changed the shapes of [llength $moved] untouched clock nets: $moved"
  }

  if {$violations != 0} {
    error "$label: $violations routing violations remain"
  }
  set unrouted 0
  dict for {name net} $reroute {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      puts "$label: $name has no wires after routing"
      incr unrouted
    }
  }
  if {$unrouted != 0} {
    error "$label: $unrouted rerouted nets have no wires"
  }

  # List the routed nets for the comparison of the start and ECO databases
  if {[info exists ::env(ECO_ROUTED_NETS)]} {
    set channel [open $::env(ECO_ROUTED_NETS) w]
    foreach name [lsort [dict keys $reroute]] {
      puts $channel $name
    }
    close $channel
  }
  return [list $reroute $attempt $added]
}
