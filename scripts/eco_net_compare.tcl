# Net-by-net comparison of the start and ECO databases

fconfigure stdout -buffering line

# Stop with the reason
proc fail {message} {
  puts "ECO NET COMPARE FAIL: $message"
  exit 1
}

# Name at most ten nets of a list
proc some {names} {
  set shown [join [lrange $names 0 9] " "]
  if {[llength $names] > 10} {
    append shown " and [expr {[llength $names] - 10}] more"
  }
  return $shown
}

# Read a database of its own
proc read_block {path} {
  if {![file isfile $path]} {
    fail "no database $path"
  }
  puts "Reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail "cannot read $path"
  }
  return [[$db getChip] getBlock]
}

# List the offsets of a wire's patches from its own data, in order
# The decoder gives them by reference only, which Tcl cannot take. A patch is a RECT opcode (14) and three operands.
proc wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $patches
}

# List the items of a wire, each with the rule of its path
# An item is a segment (layer and both ends with their extensions), a via at its point or a patch rectangle. The
# rule is the non-default rule that the path names, or {} for a path without one. The decoder's opcodes are 0 path,
# 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension, 6 block via, 7 tech via, 8 patch, 11 rule
# and 12 end.
proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set rule {}
  set point {}
  set patches {}
  set patch 0
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        set rule {}
        set point {}
      }
      1 - 2 - 3 {
        fail "the wire of [$net getName] holds a junction, short or virtual path, which this comparison does not read"
      }
      4 - 5 {
        if {$opcode == 5} {
          set next [$decoder getPoint_ext]
        } else {
          set next [$decoder getPoint]
        }
        if {$point ne {}} {
          set ends [lsort [list $point $next]]
          lappend items [list [list [[$decoder getLayer] getName] {*}$ends] $rule]
        }
        set point $next
      }
      6 {
        lappend items [list [list [[$decoder getVia] getName] {*}[lrange $point 0 1]] $rule]
      }
      7 {
        lappend items [list [list [[$decoder getTechVia] getName] {*}[lrange $point 0 1]] $rule]
      }
      8 {
        if {$patch == 0} {
          set patches [wire_patches $wire]
        }
        lassign $point x y
        lassign [lindex $patches $patch] x0 y0 x1 y1
        incr patch
        lappend items [list [list [[$decoder getLayer] getName] rectangle [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}]] $rule]
      }
      11 {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
      12 {
        break
      }
    }
  }
  return $items
}

# The box around a net's wires, from its items, or {} without wires
proc wire_box {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set xs {}
  set ys {}
  foreach item [wire_items $net] {
    set shape [lindex $item 0]
    if {[lindex $shape 1] eq "rectangle"} {
      lassign [lrange $shape 2 end] x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    } elseif {[llength $shape] == 3 && [llength [lindex $shape 1]] > 1} {
      foreach point [lrange $shape 1 2] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    } else {
      lappend xs [lindex $shape 1]
      lappend ys [lindex $shape 2]
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Whether a box lies within reach of any of some boxes; an empty box lies near none
proc near_any {box boxes reach} {
  if {$box eq {}} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 <= $u1 + $reach && $x1 >= $u0 - $reach && $y0 <= $v1 + $reach && $y1 >= $v0 - $reach} {
      return 1
    }
  }
  return 0
}

# Reach of the router's rewiring beside a routed net, in um
set reach_um 5.0

# Read the list of nets that the ECO routed again
foreach name {ECO_COMPARE_ECO ECO_COMPARE_ROUTED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name names no file"
  }
}
if {![file isfile $::env(ECO_COMPARE_ROUTED)]} {
  fail "no list of routed nets $::env(ECO_COMPARE_ROUTED)"
}
set channel [open $::env(ECO_COMPARE_ROUTED)]
set routed [dict create]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    dict set routed $line 1
  }
}
close $channel

# Write a spoiled copy of the ECO database
# With ECO_COMPARE_SPOIL_KIND = marks (the default), the first clock net by name that is not routed again loses the
# rule marks of its wires, as the route step's own rewrite once did to every untouched clock net. With wires, the
# first signal net by name that is not routed again and lies beyond reach_um of every routed net loses its wires.
if {[info exists ::env(ECO_COMPARE_SPOIL)] && [info exists ::env(ECO_COMPARE_SPOIL_KIND)] \
    && $::env(ECO_COMPARE_SPOIL_KIND) eq "wires"} {
  set block [read_block $::env(ECO_COMPARE_ECO)]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set boxes [lmap name [dict keys $routed] {
    set box [wire_box $block $name]
    expr {$box eq {} ? [continue] : $box}
  }]
  foreach name [lsort [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}}]] {
    set net [$block findNet $name]
    if {[dict exists $routed $name] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[near_any [wire_box $block $name] $boxes $reach]} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    puts "Taking the wires off signal net $name"
    file mkdir [file dirname $::env(ECO_COMPARE_SPOIL)]
    odb::write_db [$block getDataBase] $::env(ECO_COMPARE_SPOIL)
    exit 0
  }
  fail "no signal net away from the routed nets to spoil"
}
if {[info exists ::env(ECO_COMPARE_SPOIL)]} {
  set block [read_block $::env(ECO_COMPARE_ECO)]
  set names [lsort [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]]
  foreach name $names {
    set net [$block findNet $name]
    set marks [llength [lsearch -all -not -exact -index 1 [wire_items $net] {}]]
    if {$marks == 0 || [dict exists $routed $name]} {
      continue
    }
    set patches [wire_patches [$net getWire]]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set steps {}
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 {lappend steps [list newPath [$decoder getLayer] [$decoder getWireType]]}
        4 {lappend steps [list addPoint {*}[$decoder getPoint]]}
        5 {lappend steps [list addPoint {*}[$decoder getPoint_ext]]}
        6 {lappend steps [list addVia [$decoder getVia]]}
        7 {lappend steps [list addTechVia [$decoder getTechVia]]}
        8 {
          lappend steps [list addRect {*}[lindex $patches 0]]
          set patches [lrange $patches 1 end]
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net 0]
    foreach step $steps {
      $encoder {*}$step
    }
    $encoder end
    puts "Stripping the $marks rule marks of clock net $name"
    file mkdir [file dirname $::env(ECO_COMPARE_SPOIL)]
    odb::write_db [$block getDataBase] $::env(ECO_COMPARE_SPOIL)
    exit 0
  }
  fail "no clock net with rule marks to spoil"
}

# Read both databases
if {![info exists ::env(ECO_COMPARE_START)] || $::env(ECO_COMPARE_START) eq ""} {
  fail "ECO_COMPARE_START names no file"
}
set start [read_block $::env(ECO_COMPARE_START)]
set eco [read_block $::env(ECO_COMPARE_ECO)]
puts "Nets routed again by the ECO ([dict size $routed]): [lsort [dict keys $routed]]"
foreach name [dict keys $routed] {
  if {[$eco findNet $name] eq "NULL"} {
    fail "$name, listed as routed again, is not in the ECO database"
  }
}

# Compare each net's shapes and rule marks
# A rule mark is the non-default rule that a path of a wire names. The nets that the ECO's route step lists may
# change their shapes and rule marks: the signal nets that the new straps displace, the nets of the cells that it
# resizes or buffers, and the nets that the router needed to route again beside them. A clock net (sig type CLOCK, or
# a rule of its own) that is not listed keeps its shapes and rule marks exactly. The detailed router also rewires
# signal nets next to the ones it routes, which no setting prevents: such a net may change its shapes, not its rule
# marks, if its wires lie within reach_um of a listed net's wires, and it is named. Any other change fails.
# The supply nets' special wires are the ECO's own change, which sign-off checks, and are not compared.
set names [lsort -unique [concat [lmap net [$start getNets] {$net getName}] [lmap net [$eco getNets] {$net getName}]]]
set shape_nets {}
set mark_nets {}
set missing {}
set added {}
set compared 0
set clocks 0
set start_marks 0
set eco_marks 0
set routed_nets 0
foreach name $names {
  set before [$start findNet $name]
  set after [$eco findNet $name]
  # A net that the ECO added, such as a new port buffer's output, is routed again and listed
  if {$before eq "NULL" && $after ne "NULL" && [dict exists $routed $name]} {
    lappend added $name
    continue
  }
  if {$before eq "NULL" || $after eq "NULL"} {
    lappend missing $name
    continue
  }
  incr compared
  set clock [expr {"CLOCK" in [list [$before getSigType] [$after getSigType]] || [$before getNonDefaultRule] ne "NULL"}]
  incr clocks $clock
  set kind [expr {$clock ? "clock" : [string tolower [$before getSigType]]}]
  set reason [expr {[dict exists $routed $name] ? "routed again" : "not routed again"}]
  set before_items [wire_items $before]
  if {$before_items ne {}} {
    incr routed_nets
  }
  set after_items [wire_items $after]
  set before_shapes [lsort [lmap item $before_items {lindex $item 0}]]
  set after_shapes [lsort [lmap item $after_items {lindex $item 0}]]
  if {$before_shapes ne $after_shapes} {
    lappend shape_nets [list $name $kind $reason [llength $before_shapes] [llength $after_shapes]]
  }
  set before_marks [lsort [lsearch -all -inline -not -exact -index 1 $before_items {}]]
  set after_marks [lsort [lsearch -all -inline -not -exact -index 1 $after_items {}]]
  incr start_marks [llength $before_marks]
  incr eco_marks [llength $after_marks]
  set before_rule [expr {[$before getNonDefaultRule] eq "NULL" ? "none" : [[$before getNonDefaultRule] getName]}]
  set after_rule [expr {[$after getNonDefaultRule] eq "NULL" ? "none" : [[$after getNonDefaultRule] getName]}]
  if {$before_marks ne $after_marks || $before_rule ne $after_rule} {
    lappend mark_nets [list $name $kind $reason [llength $before_marks] [llength $after_marks] $before_rule $after_rule]
  }
}
puts "Compared $compared nets, $clocks of them clock nets, with $start_marks rule marks in the start database and\
  $eco_marks in the ECO database"
if {$routed_nets == 0} {
  fail "the start database holds no routed net"
}

# List the nets that differ
puts "Nets whose shapes differ: [llength $shape_nets]"
puts [format "  %-7s %-17s %-21s %s" kind ECO "shapes before, after" net]
foreach entry $shape_nets {
  lassign $entry name kind reason before after
  puts [format "  %-7s %-17s %-21s %s" $kind $reason "$before, $after" $name]
}
puts "Nets whose rule marks differ: [llength $mark_nets]"
puts [format "  %-7s %-17s %-21s %-27s %s" kind ECO "marks before, after" "net rule before, after" net]
foreach entry $mark_nets {
  lassign $entry name kind reason before after before_rule after_rule
  puts [format "  %-7s %-17s %-21s %-27s %s" $kind $reason "$before, $after" "$before_rule, $after_rule" $name]
}
puts "Nets added by the ECO and routed: [llength $added] [lsort $added]"
if {$missing ne {}} {
  puts "Nets in one database only: [llength $missing]"
  foreach name $missing {
    puts "  $name"
  }
}

# Judge the differences
set failed 0
if {$missing ne {}} {
  puts "ECO NET COMPARE FAIL: nets in one database only ([llength $missing]): [some $missing]"
  set failed 1
}
set clock_moved [lmap entry $shape_nets {
  expr {[lindex $entry 1] eq "clock" && [lindex $entry 2] ne "routed again" ? [lindex $entry 0] : [continue]}
}]
if {$clock_moved ne {}} {
  puts "ECO NET COMPARE FAIL: clock nets not routed again whose shapes changed ([llength $clock_moved]):\
    [some $clock_moved]"
  set failed 1
}
set reach [expr {round($reach_um * [$eco getDbUnitsPerMicron])}]
set listed_boxes {}
foreach name [dict keys $routed] {
  set box [wire_box $eco $name]
  if {$box ne {}} {
    lappend listed_boxes $box
  }
}
set rewired {}
set moved {}
foreach entry $shape_nets {
  lassign $entry name kind reason
  if {$kind eq "clock" || $reason eq "routed again"} {
    continue
  }
  if {[near_any [wire_box $eco $name] $listed_boxes $reach]} {
    lappend rewired $name
  } else {
    lappend moved $name
  }
}
puts "Signal nets not listed that the router rewired within $reach_um um of a listed net: [llength $rewired]\
  [lsort $rewired]"
if {$moved ne {}} {
  puts "ECO NET COMPARE FAIL: nets not routed again whose shapes changed away from every routed net\
    ([llength $moved]): [some $moved]"
  set failed 1
}
set marked [lmap entry $mark_nets {expr {[lindex $entry 2] ne "routed again" ? [lindex $entry 0] : [continue]}}]
if {$marked ne {}} {
  puts "ECO NET COMPARE FAIL: nets not routed again that lost or changed rule marks ([llength $marked]):\
    [some $marked]"
  set failed 1
}
if {$failed} {
  exit 1
}
set listed_clocks [llength [lmap entry $shape_nets {expr {[lindex $entry 1] eq "clock" ? 1 : [continue]}}]]
puts "ECO NET COMPARE PASS: [llength $shape_nets] nets with other shapes, $listed_clocks of them clock nets routed\
  again by the ECO and [llength $rewired] signal nets rewired beside routed ones, and [llength $mark_nets] with other\
  rule marks, all routed again; [expr {$clocks - $listed_clocks}] clock nets keep their shapes, and $eco_marks rule\
  marks stand"
exit 0
