# IR drop ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source [file join [file dirname [info script]] eco_grid.tcl]
source [file join [file dirname [info script]] port_buffer_insert.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Strap sizes
# Wide M8 wires need 1.0 um of spacing, so a new M8 strap keeps 1.2 um from its neighbours.
set strap_width [eco_dbu 1.6]
set strap_gap [eco_dbu 1.2]
set m7_width [eco_dbu 0.544]
set m7_gap [eco_dbu 0.224]

# Find the wave table and the gap between its neighbours
set wave_table [$block findInst u_retire/u_wave_table/u_macro]
if {$wave_table eq "NULL"} {
  error "IR ECO: no wave table u_retire/u_wave_table/u_macro"
}
set table [$wave_table getBBox]
set gap_x0 [$core xMin]
set gap_x1 [$core xMax]
set gap_y1 [$table yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $wave_table} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [$table yMin] || [$box yMin] > [$table yMax]} {
    continue
  }
  if {[$box xMax] <= [$table xMin] && [$box xMax] > $gap_x0} {
    set gap_x0 [$box xMax]
    set gap_y1 [expr {max($gap_y1, [$box yMax])}]
  }
  if {[$box xMin] >= [$table xMax] && [$box xMin] < $gap_x1} {
    set gap_x1 [$box xMin]
    set gap_y1 [expr {max($gap_y1, [$box yMax])}]
  }
}
set gap_y0 [$core yMin]
puts [format "IR ECO: wave table at (%.3f, %.3f), gap from x %.3f to %.3f um" [eco_microns [$table xMin]] \
  [eco_microns [$table yMin]] [eco_microns $gap_x0] [eco_microns $gap_x1]]

# Halve the M8 pitch of each rail
# With M8 straps 50 um apart, M7 carries the cells' current up to 25 um, and the cells' drop peaks midway between
# two straps of one rail. A strap of the other rail goes just above each existing one.
set other_rail {VDD VSS VSS VDD}
set m8_stripes [dict create VDD [eco_stripes VDD M8] VSS [eco_stripes VSS M8]]
foreach rail {VDD VSS} {
  foreach stripe [dict get $m8_stripes $rail] {
    lassign $stripe x0 y0 x1 y1
    set bottom [expr {$y1 + $strap_gap}]
    eco_add_strap [dict get $other_rail $rail] M8 [$core xMin] $bottom [$core xMax] [expr {$bottom + $strap_width}]
  }
}

# Fill the M8 band over the wave table
# The straps alternate between the rails at the closest pitch that M8 allows.
set centre [expr {([$table yMin] + [$table yMax]) / 2}]
set below ""
set above ""
foreach rail {VDD VSS} {
  foreach stripe [eco_stripes $rail M8] {
    lassign $stripe x0 y0 x1 y1
    if {$x0 > $gap_x0 || $x1 < $gap_x1} {
      continue
    }
    if {$y1 <= $centre && ($below eq "" || $y1 > [lindex $below 1])} {
      set below [list $rail $y1]
    }
    if {$y0 >= $centre && ($above eq "" || $y0 < [lindex $above 1])} {
      set above [list $rail $y0]
    }
  }
}
set band [expr {[lindex $above 1] - [lindex $below 1] - 2 * $strap_gap}]
set pitch [expr {$strap_width + $strap_gap}]
set count [expr {($band + $strap_gap) / $pitch}]
set bottom [expr {[lindex $below 1] + $strap_gap + ($band - $count * $pitch + $strap_gap) / 2}]
set rail [dict get $other_rail [lindex $below 0]]
for {set index 0} {$index < $count} {incr index} {
  eco_add_strap $rail M8 $gap_x0 $bottom $gap_x1 [expr {$bottom + $strap_width}]
  set bottom [expr {$bottom + $pitch}]
  set rail [dict get $other_rail $rail]
}
puts "IR ECO: $count M8 straps over the wave table"

# Feed the gap from the nearest bumps
# The M9 straps are 5 um apart, so that each meets a bump's M8 strap at one of its feed points, and each takes the
# rail of the nearer existing M9 strap.
set feeder_pitch [eco_dbu 5.0]
set m9_stripes {}
foreach rail {VDD VSS} {
  foreach stripe [eco_stripes $rail M9] {
    set middle [expr {([lindex $stripe 0] + [lindex $stripe 2]) / 2}]
    if {$middle > $gap_x0 && $middle < $gap_x1} {
      lappend m9_stripes [list $middle $rail]
    }
  }
}
set m9_stripes [lsort -integer -index 0 $m9_stripes]
if {[llength $m9_stripes] != 2} {
  error "IR ECO: the gap holds [llength $m9_stripes] M9 straps, not 2"
}
lassign $m9_stripes west east
set feeders 0
for {set middle [expr {[lindex $west 0] + $feeder_pitch}]} {$middle < [lindex $east 0]} \
    {set middle [expr {$middle + $feeder_pitch}]} {
  set rail [expr {$middle - [lindex $west 0] < [lindex $east 0] - $middle ? [lindex $west 1] : [lindex $east 1]}]
  eco_add_strap $rail M9 [expr {$middle - $strap_width / 2}] $gap_y0 [expr {$middle + $strap_width / 2}] $gap_y1
  incr feeders
}
puts "IR ECO: $feeders M9 straps across the gap"

# Extend the wave table's macro grid to the next M6 strap
# Its VDD straps on M5 end 0.3 um short of a VDD strap on M6, so all of the macro's VDD current came in over one M6
# strap.
set halo [eco_dbu 1.0]
set stubs 0
foreach rail {VDD VSS} {
  foreach stripe [eco_stripes $rail M5] {
    lassign $stripe x0 y0 x1 y1
    if {$x0 < [$table xMin] || $x1 > [$table xMax] || $y0 < [$table yMin] || $y1 > [$table yMax]} {
      continue
    }
    foreach m6 [eco_stripes $rail M6] {
      lassign $m6 u0 v0 u1 v1
      if {$u0 > $x0 || $u1 < $x1} {
        continue
      }
      if {$v0 > $y1 && $v1 <= [$table yMax] + $halo} {
        eco_add_strap $rail M5 $x0 [expr {$y1 - ($x1 - $x0)}] $x1 $v1
        incr stubs
      } elseif {$v1 < $y0 && $v0 >= [$table yMin] - $halo} {
        eco_add_strap $rail M5 $x0 $v0 $x1 [expr {$y0 + ($x1 - $x0)}]
        incr stubs
      }
    }
  }
}
puts "IR ECO: $stubs M5 straps of the macro grid extended"

# Lay an M7 strap of each rail over the wave table
# The grid's own M7 straps meet the macro's M6 feeds only at its sides. The pair goes on the tracks nearest the
# macro's centre that displace the fewest signal wires.
set margin [eco_dbu 0.1]
set m7_layer [[ord::get_db_tech] findLayer M7]
set track_grid [$block findTrackGrid $m7_layer]
set tracks [$track_grid getGridX]
set m7_y0 [expr {[$table yMin] - $strap_width}]
set m7_y1 [expr {[$table yMax] + $strap_width}]
set middle [expr {([$table xMin] + [$table xMax]) / 2}]
set nearby [eco_signal_shapes [list [$table xMin] $m7_y0 [$table xMax] $m7_y1]]
set best ""
foreach track $tracks {
  set x0 [expr {$track - $m7_width / 2}]
  set x1 [expr {$x0 + 2 * $m7_width + $m7_gap}]
  if {abs(($x0 + $x1) / 2 - $middle) > ([$table xMax] - [$table xMin]) / 4} {
    continue
  }
  set trial [list [list M7 $x0 $m7_y0 $x1 $m7_y1]]
  set cost [llength [eco_displaced_nets $trial $margin $nearby]]
  set distance [expr {abs(($x0 + $x1) / 2 - $middle)}]
  if {$best eq "" || $cost < [lindex $best 1] || ($cost == [lindex $best 1] && $distance < [lindex $best 2])} {
    set best [list $x0 $cost $distance]
  }
}
set x0 [lindex $best 0]
eco_add_strap VSS M7 $x0 $m7_y0 [expr {$x0 + $m7_width}] $m7_y1
set x0 [expr {$x0 + $m7_width + $m7_gap}]
eco_add_strap VDD M7 $x0 $m7_y0 [expr {$x0 + $m7_width}] $m7_y1
puts [format "IR ECO: M7 straps at x %.3f um, displacing %d signal nets" [eco_microns [lindex $best 0]] \
  [lindex $best 1]]

# Connect the new straps
set vias [eco_connect_straps]
puts "IR ECO: [llength $::eco_straps] straps and $vias vias added"

# Route the displaced nets again
set signal_shapes [eco_signal_level $::eco_shapes]
set displaced [eco_displaced_nets $signal_shapes $margin \
  [eco_signal_shapes [eco_bounds $signal_shapes $margin]]]
puts "IR ECO: [llength $displaced] signal nets displaced: [lmap net $displaced { $net getName }]"

# Buffer each signal input port that meets logic directly
# The flow's port buffering skips a port whose net drives a buffer, and removing synthesis buffers afterwards left
# idx_data[137] driving five gates and a hold cell without a buffer (run R11). The buffer stands on the free sites
# nearest the pin, with every other cell locked while it is placed, and both nets are routed again.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # Hold repair can put delay cells on a port net beside its buffer, which count as buffers
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    lappend unbuffered $bterm
  }
}
# Drivers near a slew limit on the base database's extracted wires
# make writes them from the base sign-off's parasitics (scripts/slew_nearest.tcl, at SS and TT) with the next stronger
# master of each: in run R12 the clock mux's select inverter stood at the test_mode pin, 91 um from the mux at the
# clock root, and read 326 ps at its output at SS against 320 ps, and a leaf buffer of reuse entry 20 gave five
# registers 60.2 ps of clock slew at TT against 60 ps. Each is made stronger, and its nets are routed again. Where
# both corners name a cell, the stronger master stands. A name that the database lacks stops the ECO.
if {![info exists ::env(ECO_RESIZES)] || ![file isfile $::env(ECO_RESIZES)]} {
  error "IR ECO: no list of drivers to resize (ECO_RESIZES)"
}
set resizes [dict create]
set channel [open $::env(ECO_RESIZES)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  if {![regexp {x([0-9]+)} $master_name -> drive]} {
    error "IR ECO: cannot read the resize line '$line'"
  }
  if {[dict exists $resizes $name]} {
    regexp {x([0-9]+)} [dict get $resizes $name] -> other
    if {$other >= $drive} {
      continue
    }
  }
  dict set resizes $name $master_name
}
close $channel
puts "IR ECO: [dict size $resizes] drivers to resize"

# The fillers come off first, and go back after routing, so that the global router sees only the signal nets change.
set masters [eco_masters]
remove_fillers
eco_start_global_route
foreach {name master_name} $resizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The tree cells take their names from the clock net, with its slash and brackets escaped
    set inst [$block findInst [string map {/ {\/} [ {\[} ] {\]}} $name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "IR ECO: no cell $name or no master $master_name to resize it to"
  }
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "IR ECO: $name cannot take $master_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend displaced $net
    }
  }
  puts "IR ECO: $name resized from $old to $master_name"
}
if {[llength $unbuffered] > 0} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index 0
  foreach bterm $unbuffered {
    set net [$bterm getNet]
    lassign [port_buffer_insert $bterm $buffer_master "eco_port_buffer_$index" "eco_port_net_$index"] buffer inner
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend displaced $net $inner
    puts "IR ECO: port [$bterm getName] had no buffer, [$buffer getName] added beside its pin"
    incr index
  }
}
eco_place_changed $masters

if {[llength $displaced] > 0} {
  set rerouted [eco_route_nets [lsort -unique $displaced] $::env(REPORTS_DIR)/6_0_ir_eco_drc.rpt 1]
  puts "IR ECO: $rerouted signal nets routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
