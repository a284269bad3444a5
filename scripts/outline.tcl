# Outline from the synthesized netlist

# Read the floorplan database after the scan swap
set odb_file $::env(OUTLINE_ODB)
read_db $odb_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum cells and macros
# Taps, fill and decap cells come later in the flow and are left out, as the formula counts the netlist only.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
}
if {$cells == 0 || $macro_area == 0.0} {
  puts "outline: FAIL, no cells or no macros in $odb_file"
  exit 1
}

# Size the core at 56%, 1.5 times as tall as wide
# The height is a whole number of 2.16 um steps (eight rows) and the width a whole number of 0.054 um sites.
set utilization 0.56
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_step 2.16
set site 0.054
set steps [expr {round(sqrt(1.5 * $core_area) / $row_step)}]
set core_height [expr {$steps * $row_step}]
set sites [expr {round($core_area / $core_height / $site)}]
set core_width [expr {$sites * $site}]

# Add the margins
# 24 sites west and east and eight rows south and north keep the edge pins clear of the core straps.
set margin_x [expr {24 * $site}]
set margin_y $row_step
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Report the outline
puts [format "outline: %d cells (%d flops) of %.1f um2 with their scan twins, macros %.1f um2" $cells $flops $cell_area \
  $macro_area]
puts [format "outline: core (%.1f + %.1f) / %.2f = %.1f um2, %d steps of %.2f um by %d sites of %.3f um" $cell_area \
  $macro_area $utilization $core_area $steps $row_step $sites $site]
puts [format "outline: die %.3f x %.3f um (%.1f um2), aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] \
  [expr {$margin_y + $core_height}]]
