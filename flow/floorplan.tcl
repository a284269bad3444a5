# Macro, blockage and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro pairs
# Each pair faces a 14 um pin channel: the mirrored macro has its pins on its east edge, the other on its west edge.
# x stays on the site grid and y on the M4 track grid, on which the core's edges lie, so macro pins sit on tracks.
set channel 14.0
set site 0.054
lassign [macro_size [macro_named *u_pending_bank0*]] bank_width bank_height
set pair_step [expr {$site * ceil(($bank_width + $channel) / $site)}]
set west_column $core_left
set east_column [expr {$core_left + $site * floor(($core_width - $bank_width) / $site)}]
set north_row [expr {$core_top - $bank_height}]
set south_row $core_bottom
set placements [list \
  u_pending_bank0 $west_column $north_row MY \
  u_pending_bank1 [expr {$west_column + $pair_step}] $north_row R0 \
  u_pending_bank2 [expr {$east_column - $pair_step}] $north_row MY \
  u_pending_bank3 $east_column $north_row R0 \
  u_return_bank0 $west_column $south_row MY \
  u_return_bank1 [expr {$west_column + $pair_step}] $south_row R0 \
  u_return_bank2 [expr {$east_column - $pair_step}] $south_row MY \
  u_return_bank3 $east_column $south_row R0]

# Descriptor store
# Its top sits at the middle of the west edge unless that leaves less than 4.32 um above the return pair.
lassign [macro_size [macro_named *u_descriptor_store*]] store_width store_height
set store_row [expr {$core_bottom + 2.16 * floor(($core_height / 2 - $store_height) / 2.16)}]
set store_row [expr {max($store_row, $south_row + $bank_height + 4.32)}]
lappend placements u_descriptor_store $core_left $store_row MY

# Wave table
# It sits in the south centre gap, half a macro height up, so that the triangle pins and the retire logic have the edge below it.
lassign [macro_size [macro_named *u_wave_table*]] table_width table_height
set table_column [expr {$core_left + $site * round(($core_width - $table_width) / 2 / $site)}]
set table_row [expr {$south_row + 2.16 * round($bank_height / 2 / 2.16)}]
lappend placements u_wave_table $table_column $table_row R0

# Place the macros
foreach {name x y orient} $placements {
  set inst [macro_named *$name/*]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-20s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# Block the pin channels
# Soft blockages keep the global placer out of the channels, which stay free for the buffers that hold repair puts on macro inputs.
foreach row [list $north_row $south_row] {
  foreach left [list [expr {$west_column + $bank_width}] [expr {$east_column - $pair_step + $bank_width}]] {
    set right [expr {$left + $pair_step - $bank_width}]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($row * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round(($row + $bank_height) * $dbu)}]]
    $blockage setSoft
  }
}

# Place one group of pins along an edge
# Pins alternate between the given layers and sit on their tracks, evenly spread from start to end.
proc place_edge {names edge layers start end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge eq "west" || $edge eq "east"} {
      set origin [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
    } else {
      set origin [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
    }
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
    set along [expr {$start + $step * ($index + 0.5)}]
    set along [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]
    switch $edge {
      west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
      south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Index link, west, between the descriptor store and the north-west pair
set index_pins [concat idx_valid [port_names {idx_data*}] idx_ready]
place_edge $index_pins west {M4 M6} [expr {$store_row + $store_height + 2.0}] [expr {$north_row - 2.0}]

# Wave link, east, between the two eastern pairs
set wave_pins [concat wave_valid [port_names {wave_data*}] wave_ready]
place_edge $wave_pins east {M4 M6} [expr {$south_row + $bank_height + 2.0}] [expr {$north_row - 2.0}]

# Triangle link, south, across the centre gap
set gap_left [expr {$west_column + $pair_step + $bank_width + 2.0}]
set gap_right [expr {$east_column - $pair_step - 2.0}]
set triangle_pins [concat tri_valid [port_names {tri_data*}] tri_ready]
place_edge $triangle_pins south {M5 M7} $gap_left $gap_right

# Clock, completion, test and status, north, with clk at the centre
set middle [expr {($core_left + $core_right) / 2}]
set north_west [concat [port_names {done*}] rst_n test_mode scan_en bist_en [port_names {scan_in*}]]
set north_east [concat scan_clk [port_names {scan_out*}] bist_done bist_fail irq_error]
place_edge $north_west north {M5} $gap_left [expr {$middle - 1.0}]
place_edge clk north {M5} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge $north_east north {M5} [expr {$middle + 1.0}] $gap_right
