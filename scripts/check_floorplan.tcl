# Floorplan and scan check

set failures 0
proc fail {message} {
  global failures
  puts "  FAIL $message"
  incr failures
}
proc pass {message} {
  puts "  ok   $message"
}

# Read the placed database
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FLOORPLAN CHECK FAIL: no database to read (CHECK_ODB)"
  exit 1
}
puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline
puts "Outline"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - 1.5) <= 0.02} {
  pass [format "die %.2f x %.2f um, aspect %.3f, long edges west and east" $die_width $die_height $aspect]
} else {
  fail [format "die %.2f x %.2f um has aspect %.3f, not 1.5" $die_width $die_height $aspect]
}

# The outline frozen at RTL freeze (specification, Area and outline), in the flow's settings and in the database
set frozen_die {0.000 0.000 133.056 198.720}
set frozen_core {1.296 2.160 131.760 196.560}
set settings [read [open flow/floorplan.mk]]
if {![regexp -line {^export DIE_AREA = (.*)$} $settings -> flow_die]
    || ![regexp -line {^export CORE_AREA = (.*)$} $settings -> flow_core]} {
  fail "flow/floorplan.mk does not set DIE_AREA and CORE_AREA"
} else {
  set flow_die [lmap value $flow_die {format %.3f $value}]
  set flow_core [lmap value $flow_core {format %.3f $value}]
  if {$flow_die ne $frozen_die || $flow_core ne $frozen_core} {
    fail "the flow sets die {$flow_die} and core {$flow_core}, not the frozen {$frozen_die} and {$frozen_core}"
  } else {
    pass "the flow sets the frozen die {$frozen_die} and core {$frozen_core}"
  }
}
set db_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [um $value]}]
set db_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [um $value]}]
if {$db_die ne $frozen_die || $db_core ne $frozen_core} {
  fail "the database has die {$db_die} and core {$db_core}, not the frozen {$frozen_die} and {$frozen_core}"
} else {
  pass [format "the database has the frozen outline, die %.1f um2" [expr {$die_width * $die_height}]]
}

# Utilization
# The core is sized so that the synthesized cells with their scan twins and the macros fill 56%. Taps, port buffers
# and repair add a few points by placement.
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]

  # Leave out filler and decap cells, which only fill the rows of a routed block
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization >= 55.5 && $utilization <= 60.0} {
  pass [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2, %d fill cells left out)" $utilization $core_area \
    $cell_area $macro_area $fill]
} else {
  fail [format "utilization %.1f%% lies outside 55.5%% to 60%% (cells %.0f um2, macros %.0f um2, %d fill cells left out)" \
    $utilization $cell_area $macro_area $fill]
}

# Macros
puts "Macros"
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [um [lindex [$m4_grid getGridY] 0]]
set m4_pitch [um [[$tech findLayer M4] getPitch]]
set planned {
  u_pending_bank0 fakeram_256x64 MY north west
  u_pending_bank1 fakeram_256x64 R0 north west
  u_pending_bank2 fakeram_256x64 MY north east
  u_pending_bank3 fakeram_256x64 R0 north east
  u_return_bank0 fakeram_256x64 MY south west
  u_return_bank1 fakeram_256x64 R0 south west
  u_return_bank2 fakeram_256x64 MY south east
  u_return_bank3 fakeram_256x64 R0 south east
  u_descriptor_store fakeram7_64x256 MY west west
  u_wave_table fakeram7_64x28 R0 south centre
}
foreach {name master orient row side} $planned {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *$name/*]
  if {[llength $found] != 1} {
    fail "$name: [llength $found] macros match"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  set where [format "%s at %.3f %.3f" [$inst getOrient] $left $bottom]
  set problems {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "is a [[$inst getMaster] getName]"
  }
  if {[$inst getOrient] ne $orient} {
    lappend problems "is not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "is not fixed"
  }
  if {$row eq "north" && abs($top - $core_top) > 0.001} {
    lappend problems "is not flush with the north edge"
  }
  if {$row eq "south" && $name ne "u_wave_table" && abs($bottom - $core_bottom) > 0.001} {
    lappend problems "is not flush with the south edge"
  }
  if {$side eq "west" && abs($left - $core_left) > 0.001 && ![string match *bank1 $name]} {
    lappend problems "is not flush with the west edge"
  }
  if {$side eq "east" && [string match *bank3 $name] && $core_right - $right > 0.054} {
    lappend problems "is not flush with the east edge"
  }
  if {$name eq "u_descriptor_store" && $top > ($core_bottom + $core_top) / 2 + 0.01} {
    lappend problems "lies above the middle"
  }
  if {$name eq "u_wave_table" && (abs(($left + $right) / 2 - ($core_left + $core_right) / 2) > 1.0 || $top > ($core_bottom + $core_top) / 2)} {
    lappend problems "is not in the south centre gap"
  }

  # Check the site grid and the M4 tracks of the pins
  set column [expr {($left - $core_left) / 0.054}]
  if {abs($column - round($column)) > 0.001} {
    lappend problems "is off the site grid"
  }
  set pin_sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set middle [expr {[um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
    set tracks [expr {($middle - $m4_origin) / $m4_pitch}]
    if {abs($tracks - round($tracks)) > 0.01} {
      lappend problems "has pin [[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
    dict set pin_sides [expr {abs([um [$pin_box xMin]] - $left) < 0.1 ? "west" : "east"}] 1
  }

  # Check that the pins face the core, not a die edge
  foreach pin_side [dict keys $pin_sides] {
    set room [expr {$pin_side eq "west" ? $left - [um [$die xMin]] : [um [$die xMax]] - $right}]
    if {$room < 10.0} {
      lappend problems [format "has pins facing the %s die edge %.1f um away" $pin_side $room]
    }
  }
  if {[llength $problems]} {
    fail "$name $where [join $problems {, }]"
  } else {
    pass "$name $where, pins facing [join [dict keys $pin_sides] { and }]"
  }
}

# Channels and keep-outs
puts "Channels and keep-outs"
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
foreach {west east} {u_pending_bank0 u_pending_bank1 u_pending_bank2 u_pending_bank3 u_return_bank0 u_return_bank1 u_return_bank2 u_return_bank3} {
  set west_box [[$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *$west/*] 0]] getBBox]
  set east_box [[$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *$east/*] 0]] getBBox]
  set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  set covered 0
  foreach box $soft_blockages {
    if {[$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin] && [$box yMin] <= [$west_box yMin] && [$box yMax] >= [$west_box yMax]} {
      set covered 1
    }
  }
  if {abs($width - 14.0) > 0.06} {
    fail [format "channel %s to %s is %.3f um wide, not 14" $west $east $width]
  } elseif {!$covered} {
    fail "channel $west to $east has no soft blockage over it"
  } else {
    pass [format "channel %s to %s, %.3f um, under a soft blockage" $west $east $width]
  }
}
set halo_breaks 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > [$box xMin] - $dbu && [$cell_box xMin] < [$box xMax] + $dbu \
        && [$cell_box yMax] > [$box yMin] - $dbu && [$cell_box yMin] < [$box yMax] + $dbu} {
      incr halo_breaks
    }
  }
}
if {$halo_breaks == 0} {
  pass "no cell within 1 um of a macro"
} else {
  fail "$halo_breaks cells lie within 1 um of a macro"
}

# Pin sides
puts "Pins"
set sides {
  idx_* west done_* north wave_* east tri_* south clk north scan_clk north rst_n north test_mode north
  scan_en north bist_en north scan_in* north scan_out* north bist_done north bist_fail north irq_error north
}
set pin_problems 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    incr pin_problems
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set actual ""
  if {[$box xMin] == [$die xMin]} {set actual west}
  if {[$box xMax] == [$die xMax]} {set actual east}
  if {[$box yMin] == [$die yMin]} {set actual south}
  if {[$box yMax] == [$die yMax]} {set actual north}
  if {$expected eq "" || $actual ne $expected} {
    fail "$name lies on the $actual edge, expected $expected"
    incr pin_problems
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
    fail "$name is on $layer, above M7"
    incr pin_problems
  }
  if {$name eq "clk"} {
    set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_width / 2)}]
    if {$offset > 2.0} {
      fail [format "clk lies %.2f um from the centre of the north edge" $offset]
      incr pin_problems
    }
  }
}
if {$pin_problems == 0} {
  pass "$pin_count pins on their planned edges and layers, clk at the centre of the north edge"
}

# Routing layers
puts "Routing layers"
set settings [read [open flow/route.mk]]
set limits [read [open signoff/addax_vwp.limits.toml]]
if {![regexp {export MIN_ROUTING_LAYER = (\S+)} $settings -> bottom_layer]
    || ![regexp {export MAX_ROUTING_LAYER = (\S+)} $settings -> top_layer]
    || ![regexp {top_layer = "(\S+)"} $limits -> limit_layer]} {
  fail "the routing layers are missing from flow/route.mk or from the limits"
  set top_layer M7
} elseif {$bottom_layer eq "M2" && $top_layer eq $limit_layer} {
  pass "signals route on $bottom_layer to $top_layer, the specification's top layer $limit_layer"
} else {
  fail "signal layers $bottom_layer to $top_layer differ from M2 to $limit_layer"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
if {$high_wires == 0} {
  pass "no signal wire above $top_layer"
} else {
  fail "$high_wires signal wires above $top_layer"
}

# Scan flops
puts "Scan"
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops == 0 && [llength $scan_flops] > 0} {
  pass "[llength $scan_flops] flops, all scan flops"
} else {
  fail "$plain_flops flops or latches have no scan twin"
}

# Follow a net through buffers and inverters to the pins it feeds
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Check that scan_en drives every scan enable
set enables [loads_through_buffers [[$block findBTerm scan_en] getNet]]
set enabled 0
foreach load $enables {
  if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled == [llength $scan_flops]} {
  pass "scan_en drives the scan enable of all $enabled flops"
} else {
  fail "scan_en drives $enabled of [llength $scan_flops] scan enables"
}

# Find the reset synchronizer's first stage
set first_stage ""
foreach load [loads_through_buffers [[$block findBTerm rst_n] getNet]] {
  if {[string match *dbITerm* $load] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
    set first_stage [[$load getInst] getName]
  }
}

# Trace each chain from scan_in to scan_out
set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] does not exist"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set broken ""
  while {1} {
    set scan_inputs {}
    set out_ports {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        lappend out_ports [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend scan_inputs $load
      }
    }
    if {[llength $scan_inputs] == 0} {
      if {[lsearch -exact $out_ports "scan_out\[$chain\]"] < 0} {
        set broken "ends at \"$out_ports\" after $length flops"
      }
      break
    }
    if {[llength $scan_inputs] > 1} {
      set broken "forks after $length flops"
      break
    }
    set last [[[lindex $scan_inputs 0] getInst] getName]
    set net [[[[lindex $scan_inputs 0] getInst] findITerm QN] getNet]
    incr length
    if {$length > [llength $scan_flops] || $net eq "NULL"} {
      set broken "does not end"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $chain $broken"
    continue
  }
  if {$last eq $first_stage} {
    fail "chain $chain ends on the reset synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest <= 1 && $chained == [llength $scan_flops]} {
    pass "16 chains of $shortest to $longest flops hold all $chained scan flops"
  } else {
    fail "chains hold $shortest to $longest flops, $chained of [llength $scan_flops] in all"
  }
}
if {$first_stage eq ""} {
  fail "no scan flop takes rst_n, so the synchronizer was not found"
} else {
  pass "no chain ends on the synchronizer's first stage $first_stage"
}

# Verdict
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
