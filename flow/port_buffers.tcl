# Port buffers at their pins

# The global placer pulls a free port buffer to its loads: in run R10 the buffer of done_wave[5] stood 132 um from its
# pin, and its port net read 317.8 ps of slew at SS against 320 ps. Each buffer is therefore fixed on the free sites
# nearest its pin before global placement, and the flow's own port buffering is off (DONT_BUFFER_PORTS).

source [file join [file dirname [info script]] port_buffer_insert.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every signal port with the flow's BUFx2
# buffer_ports skips a port whose net drives a buffer, and the global placement step removes synthesis buffers after
# this script, which left idx_data[137] without a port buffer in run R11, so they go first.
remove_buffers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Buffer the inputs that buffer_ports skips
# It skips an input under case analysis. In run R12 test_mode, which the implementation constraints hold at 0, kept no
# buffer, and the clock mux's select inverter stood at its pin, 91 um from the mux, at 333.7 ps of slew at SS against
# 320 ps: the flow computes no slew on a net that case analysis holds, and sign-off reads it. Each such input gets the
# same buffer here, fixed at its pin like the others. Clock inputs keep none.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
if {[dict size $clock_ports] == 0} {
  error "port buffers: no clock source port"
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" \
      || [dict exists $clock_ports [$bterm getName]] || [$net getITermCount] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![dict exists $before [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set buffer [lindex [port_buffer_insert $bterm $buffer_master "port_buffer_skipped_$added" \
    "port_net_skipped_$added"] 0]
  puts "Port buffers: buffer_ports skipped [$bterm getName], [$buffer getName] added"
  incr added
}

# Find the new buffer of each port
set buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pins [$bterm getBBox]
    lappend buffers [list $inst [expr {([$pins xMin] + [$pins xMax]) / 2}] [expr {([$pins yMin] + [$pins yMax]) / 2}] \
      [$bterm getName]]
  }
}
if {[llength $buffers] == 0} {
  error "port buffers: buffer_ports added no buffer"
}

# Mark the sites of the fixed cells in each row
# Rows stop at the macros' halos, so tap and end cells are the only obstacles, and rows cut by a macro share their
# lower edge.
set rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] {} \
    [$row getOrient]]
  dict lappend rows_at [$box yMin] [$row getName]
}
set row_height [expr {[lindex [dict get $rows [lindex [dict keys $rows] 0]] 3] - [lindex [dict get $rows [lindex [dict keys $rows] 0]] 1]}]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach name [dict get $rows_at $y] {
      set row [dict get $rows $name]
      lassign $row x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        dict set rows $name [lreplace $row 5 5 [concat [lindex $row 5] [list [list [$box xMin] [$box xMax]]]]]
      }
    }
  }
}

# Find the free place nearest x in a row, or none within reach
proc nearest_free {row x width reach} {
  lassign $row x0 y0 x1 y1 site taken
  set best ""
  set best_distance inf
  set candidates [list [expr {$x0 + $site * round(double($x - $width / 2 - $x0) / $site)}]]
  foreach interval $taken {
    lassign $interval left right
    lappend candidates [expr {$x0 + $site * int(ceil(double($right - $x0) / $site))}]
    lappend candidates [expr {$x0 + $site * int(floor(double($left - $width - $x0) / $site))}]
  }
  foreach left $candidates {
    set left [expr {max($x0, min($left, $x1 - $width))}]
    set distance [expr {abs($left + $width / 2 - $x)}]
    if {$distance >= $best_distance || $distance > $reach} {
      continue
    }
    set free 1
    foreach interval $taken {
      lassign $interval l r
      if {$left < $r && $left + $width > $l} {
        set free 0
        break
      }
    }
    if {$free} {
      set best $left
      set best_distance $distance
    }
  }
  return $best
}

# Fix each buffer on the free sites nearest its pin
set reach [expr {30 * $dbu}]
set placed 0
set farthest 0
foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $buffers]] {
  lassign $entry inst px py port
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_cost inf
  set distances {}
  dict for {y names} $rows_at {
    lappend distances [list [expr {abs($y + $height / 2 - $py)}] $names]
  }
  foreach candidate [lsort -integer -index 0 $distances] {
    lassign $candidate dy names
    if {$dy > $reach || $dy >= $best_cost} {
      break
    }
    foreach name $names {
      set left [nearest_free [dict get $rows $name] $px $width $reach]
      if {$left eq ""} {
        continue
      }
      set cost [expr {$dy + abs($left + $width / 2 - $px)}]
      if {$cost < $best_cost} {
        set best [list $name $left [lindex [dict get $rows $name] 1]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "port buffers: no free site within 30 um of the pin of $port for [$inst getName]"
  }
  lassign $best name left y
  set row [dict get $rows $name]
  $inst setOrient [lindex $row 6]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  dict set rows $name [lreplace $row 5 5 [concat [lindex $row 5] [list [list $left [expr {$left + $width}]]]]]
  set farthest [expr {max($farthest, $best_cost)}]
  incr placed
}
puts [format "Port buffers: %d buffers fixed beside their pins, the farthest %.2f um from its pin" $placed \
  [expr {double($farthest) / $dbu}]]
