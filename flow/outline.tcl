# Die and core outline

# Sum the synthesized cells, the scan twins and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Add what each flop grows when it takes its scan twin
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set cell_area [expr {$cell_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
}
set total_area [expr {$cell_area + $macro_area}]
set core_area [expr {$total_area / $::env(TARGET_UTILIZATION)}]
puts [format "Outline: %d flops, cells %.0f um2 with scan, macros %.0f um2, core %.0f um2" \
  $flop_count $cell_area $macro_area $core_area]

# Size the core 1.5 times as tall as wide
# A height of whole 2.16 um steps (8 rows) puts the core's top edge on an M4 track, so that macros flush with it
# have their pins on tracks too.
set core_height [expr {2.16 * round(sqrt(1.5 * $core_area) / 2.16)}]
set core_width [expr {0.054 * round($core_area / $core_height / 0.054)}]

# Leave a margin that keeps edge pins clear of the core straps
# Margins are whole rows, sites and M4 and M5 tracks.
set margin_x 1.296
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]
