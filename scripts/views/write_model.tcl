# Liberty timing model of one corner

source [file join [file dirname [info script]] common.tcl]

set corner [setting VIEWS_CORNER]
set odb [setting VIEWS_ODB]
set out [setting VIEWS_OUT]
set variant [setting VIEWS_VARIANT]
set spef $out/spef/addax_vwp_$corner.spef

# Derive the model constraints from the functional mode
# write_timing_model counts the clock port's driving cell into every arc, and the output load into every
# clock-to-output arc that the integrator's load then extends again, so both are left out.
lassign [drop_commands [constraint_lines constraints/func.sdc] {set_driving_cell set_load}] lines dropped
if {$dropped == 0} {
  stop "constraints/func.sdc sets no driving cell or load to leave out"
}
set model_sdc $out/work/model_func_$corner.sdc
write_lines $model_sdc "# Functional constraints without driving cells and loads, for the timing model" $lines
puts "Wrote $model_sdc without its $dropped driving cell and load lines"

# Read the corner, the layout and its parasitics
# Loads set after the parasitics are timed wrongly until the parasitics are read again, and the budgets
# need the parasitics first, so the file is read on both sides of the constraints.
read_corner $corner
read_database $odb
read_parasitics $spef
set ::clock_tree_built 1
puts "Reading $model_sdc"
source $model_sdc
read_parasitics $spef

# Write the model
set raw $out/work/addax_vwp_$corner.raw.lib
write_timing_model -library_name addax_vwp_$corner -cell_name addax_vwp $raw
set channel [open $raw]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
if {![regexp {^library \(addax_vwp_} [lindex $lines 0]]} {
  stop "$raw does not begin with the library group"
}

# Find the loads of the clock-to-output tables
# write_timing_model builds these tables from the output driver's own table, which leaves out the resistance of the
# wire to the pin. On this kit's thin wires that made some outputs 50 ps early at 10 fF, so every table is
# measured again here on the extracted wires, at each of its loads.
set measured {cell_rise rise cell_fall fall rise_transition rise fall_transition fall}
set loads {}
set pin ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
  } elseif {$type eq "rising_edge" && [dict exists $measured $table] && [regexp {^\s*index_1\("(.*)"\);} $line -> index]} {
    foreach load [split $index ,] {
      dict set loads [format %.5f $load] 1
    }
  }
}
if {![dict size $loads]} {
  stop "$raw has no clock-to-output table"
}

# Measure the clock-to-output delay and the pin slew at each load
# The model holds no derates and counts from the clock port at zero slew, so neither do these figures. A load set
# after the parasitics is timed without the wire until they are read again.
unset_timing_derate
set outputs [all_outputs]
set delays {}
foreach load [lsort -real [dict keys $loads]] {
  set_load $load $outputs
  read_parasitics $spef
  sta::find_timing
  foreach port $outputs {
    set port_pin [sta::get_port_pin $port]
    set vertex [lindex [$port_pin vertices] 0]
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk \^ } [$path tag]]} {
        continue
      }
      dict set delays [get_full_name $port] $edge $load [format %.5f [expr {[$path arrival] * 1e12}]]
      dict set delays [get_full_name $port] ${edge}_slew $load [format %.5f [get_property $port_pin slew_max_$edge]]
    }
  }
  puts "Measured [dict size $delays] outputs at $load fF"
}

# Put the measured tables in
set rewritten {}
set replaced 0
set pin ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
  } elseif {$type eq "rising_edge" && [dict exists $measured $table]} {
    if {[regexp {^\s*index_1\("(.*)"\);} $line -> index]} {
      set points [lmap load [split $index ,] {format %.5f $load}]
    } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
      set key [dict get $measured $table][expr {[string match *transition $table] ? "_slew" : ""}]
      set values {}
      foreach load $points {
        if {![dict exists $delays $pin $key $load]} {
          stop "no clocked path to $pin measured for its $table table"
        }
        lappend values [dict get $delays $pin $key $load]
      }
      set line "${indent}values(\"[join $values ,]\");"
      incr replaced
    }
  }
  lappend rewritten $line
}
set arcs [llength [lsearch -all -regexp $lines {timing_type : rising_edge;}]]
if {$replaced != 4 * $arcs} {
  stop "replaced $replaced tables of $arcs clock-to-output arcs, not four each"
}

# Write the model with its header
set lib $out/lib/addax_vwp_$corner.lib
write_lines $lib "/* Timing model of addax_vwp at $corner, written by make views VIEWS_VARIANT=$variant. Do not edit. */\n/*\
  Without derates, from the clock port at zero slew. Clock-to-output tables are the late paths on the extracted wires. */" \
  $rewritten
set text [join $lines "\n"]
puts [format "Wrote %s: %d setup, %d hold and %d clock-to-output arcs" $lib \
  [regexp -all {timing_type : setup_rising;} $text] [regexp -all {timing_type : hold_rising;} $text] $arcs]
exit 0
