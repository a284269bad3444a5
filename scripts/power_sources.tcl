# Bump feed points for the drop analysis

# Collect the M8 and M9 straps of each rail
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "POWER SOURCES FAIL: no database to read (CHECK_ODB)"
  exit 1
}
puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach rail {VDD VSS} {
  set rows($rail) {}
  set columns($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend rows($rail) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "M9"} {
        lappend columns($rail) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  puts "$rail: [llength $rows($rail)] straps on M8, [llength $columns($rail)] on M9"
}

# Feed each rail where two of its straps cross
# A bump's 20 um pad covers both straps for 10 um on each side of the crossing, so the points run along both
# straps under the pad, 2.5 um apart.
set reach [expr {10.0 * $dbu}]
set step [expr {2.5 * $dbu}]
foreach rail {VDD VSS} {
  set points {}
  set bumps 0
  foreach row $rows($rail) {
    lassign $row y row_left row_right
    foreach column $columns($rail) {
      lassign $column x column_bottom column_top
      if {$x < $row_left || $x > $row_right || $y < $column_bottom || $y > $column_top} {
        continue
      }
      incr bumps
      for {set offset -$reach} {$offset <= $reach} {set offset [expr {$offset + $step}]} {
        if {$y + $offset >= $column_bottom && $y + $offset <= $column_top} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {($y + $offset) / double($dbu)}]]
        }
        if {$offset != 0 && $x + $offset >= $row_left && $x + $offset <= $row_right} {
          lappend points [format {["M8", %.3f, %.3f]} [expr {($x + $offset) / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
  if {$bumps == 0} {
    puts "POWER SOURCES FAIL: $rail has no crossing of its own M8 and M9 straps"
    exit 1
  }
  puts "$rail: $bumps bumps, [llength $points] feed points"
  set lines($rail) "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
}

# Replace the feed points in the sign-off configuration
set path signoff/addax_vwp.common.toml
set handle [open $path]
set text [read $handle]
close $handle
set begin "# Bump feed points, written by scripts/power_sources.tcl from the floorplan database; do not edit\n"
set end "# End of bump feed points\n"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  puts "POWER SOURCES FAIL: $path has no block of bump feed points to replace"
  exit 1
}
set new_text "[string range $text 0 [expr {$first - 1}]]$begin$lines(VDD)\n$lines(VSS)\n$end[string range $text [expr {$last + [string length $end]}] end]"
# An unchanged file keeps its date, so that the sign-off runs that depend on it do not rerun
if {$new_text eq $text} {
  puts "POWER SOURCES unchanged in $path"
  exit 0
}
set handle [open $path w]
puts -nonewline $handle $new_text
close $handle
puts "POWER SOURCES written to $path"
exit 0
