# Abstract, netlists and pin order of the routed block

source [file join [file dirname [info script]] common.tcl]

set odb [setting VIEWS_ODB]
set out [setting VIEWS_OUT]
set variant [setting VIEWS_VARIANT]
read_database $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $out/work

# Prepend a header line to a written file
proc add_header {raw path header} {
  set channel [open $raw]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts $channel $header
  puts -nonewline $channel $text
  close $channel
  file delete $raw
}

# Write the abstract
# The supply pins are the M9 straps of the block's grid, where the chip's bumps reach it.
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
if {[llength $supplies] < 2} {
  stop "the database has [llength $supplies] supply pins, not VDD and VSS"
}
write_abstract_lef -bloat_occupied_layers $out/work/addax_vwp.lef
add_header $out/work/addax_vwp.lef $out/addax_vwp.lef \
  "# Abstract of addax_vwp, written by make views VIEWS_VARIANT=$variant. Do not edit."
set channel [open $out/addax_vwp.lef]
set lef [read $channel]
close $channel
foreach supply $supplies {
  if {![regexp "\\n  PIN $supply\\n    DIRECTION INOUT ;\\n    USE (POWER|GROUND) ;\\n    PORT\\n      LAYER M9 ;" $lef]} {
    stop "$out/addax_vwp.lef has no supply pin $supply on M9"
  }
}
puts "Wrote $out/addax_vwp.lef with [regexp -all {\n\s*PIN } $lef] pins"

# Write the netlists
# Cells with supply pins only (fill, decap and well taps) have no place in the logical netlist. The netlist with
# supply pins keeps every instance of the layout, as a layout-versus-schematic run reads it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/addax_vwp.v
write_verilog -include_pwr_gnd $out/addax_vwp.pg.v
puts "Wrote $out/addax_vwp.v without [llength $physical] supply-only cell types, and $out/addax_vwp.pg.v"

# List the pins in order along each edge
# A pin belongs to the die edge that its shape touches. Supply straps lie over the die and are listed as 'area'.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string tolower [$bterm getSigType]]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set edges {}
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[llength $edges] > 1} {
        stop "pin $name touches the [join $edges { and }] edges"
      }
      if {![llength $edges]} {
        if {$use ni {power ground}} {
          stop "signal pin $name lies inside the die, on no edge"
        }
        set edges area
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      set along [expr {$edges in {east west} ? $y : $x}]
      lappend rows [list $edges $along $name $direction $use [[$box getTechLayer] getName] $x $y \
        [expr {[$box getDX] / double($units)}] [expr {[$box getDY] / double($units)}]]
    }
  }
  if {$shapes == 0} {
    stop "pin $name has no shape"
  }
}
set lines [list "# Order counts from 1 along each edge, west to east on the north and south edges and south to north on the east\
  and west edges. Supply pins are straps over the die (edge 'area'), counted west to east. Locations are pin centres in um." \
  "pin,direction,use,edge,order,layer,x_um,y_um,width_um,height_um"]
set counts {}
foreach edge {north east south west area} {
  set order 0
  foreach row [lsort -real -index 1 [lsort -index 2 [lsearch -all -inline -index 0 $rows $edge]]] {
    lassign $row edge along name direction use layer x y width height
    incr order
    lappend lines [format "%s,%s,%s,%s,%d,%s,%.3f,%.3f,%.3f,%.3f" $name $direction $use $edge $order $layer $x $y $width $height]
  }
  lappend counts "$order $edge"
}
write_lines $out/addax_vwp_pins.csv "# Pin order of addax_vwp, written by make views VIEWS_VARIANT=$variant. Do not edit." $lines
puts "Wrote $out/addax_vwp_pins.csv: [join $counts {, }] pin shapes"
exit 0
