# Port timing of the block at one corner, for the comparison with its timing model

source [file join [file dirname [info script]] common.tcl]

set corner [setting VIEWS_CORNER]
set odb [setting VIEWS_ODB]
set out [setting VIEWS_OUT]
set spef $out/spef/addax_vwp_$corner.spef
set table [setting VIEWS_PORT_TIMING]

# Derive the constraints of the comparison from the functional mode
# The model is written without drivers, loads, uncertainty and derates, and counts from the clock port, so the
# block is timed here under the same conditions: every port against the clock edge at zero delay. The derates are
# applied afterwards, for a second set of figures that shows what the model leaves out.
set lines [constraint_lines constraints/func.sdc]
set loads [lsearch -all -inline -regexp $lines {^\s*set_load\s}]
if {[llength $loads] != 1 || ![regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} [lindex $loads 0] -> load]} {
  stop "constraints/func.sdc does not set one load on all outputs"
}
set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}]
if {![llength $derates]} {
  stop "constraints/func.sdc sets no derates"
}
lassign [drop_commands $lines {set_driving_cell set_load set_input_delay set_output_delay set_clock_uncertainty \
  set_timing_derate}] lines
set kept {}
foreach line $lines {
  if {[regexp {/opt/signoff/sdc\.tcl|at_mean_arrival} $line]} {
    continue
  }
  lappend kept $line
}
set compare_sdc $out/check/compare_func_$corner.sdc
write_lines $compare_sdc "# Functional constraints without budgets, drivers, uncertainty and derates, for the model check" $kept

# Time the block
read_corner $corner
read_database $odb
read_parasitics $spef
puts "Reading $compare_sdc"
source $compare_sdc
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  stop "the functional constraints define no clock clk"
}
set period [expr {[$clock period] * 1e12}]
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load $load [all_outputs]
read_parasitics $spef

# Worst setup or hold constraint that a port's rising or falling edge meets
# The constraint is the time before the next clock edge (setup) or after the same edge (hold) within which the
# port may not change, which is the period less the setup slack, and the negative hold slack.
proc input_constraint {port side edge} {
  set worst ""
  set kind check
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[[$end target_clk_edge] transition] ne "^"} {
      stop "[get_full_name $port] is captured on a falling edge, which the model check does not compare"
    }
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set kind [expr {[$end is_path_delay] ? "path_delay" : "check"}]
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list [expr {$side eq "max" ? $::period - $worst : -$worst}] $kind]
}

# Clock arrival at a pin, rising or falling, early or late, in ps from the clock edge
proc clock_arrival {vertex edge side} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk [v^] } [$path tag]]} {
    return {}
  }
  set time [expr {[$path arrival] * 1e12}]
  if {[regexp {^\S+ \S+ \S+ clk v } [$path tag]]} {
    set time [expr {$time - $::period / 2}]
  }
  return $time
}

proc measure {derated} {
  set rows {}
  sta::find_timing

  # Inputs
  foreach port $::inputs {
    set name [get_full_name $port]
    foreach {side arc} {max setup min hold} {
      foreach edge {rise fall} {
        set found [input_constraint $port $side $edge]
        if {[llength $found]} {
          lappend rows [list $arc $name $edge $derated {*}$found]
        }
      }
    }
  }

  # Outputs
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set time [clock_arrival $vertex $edge $side]
        if {$time ne ""} {
          lappend rows [list output_$side [get_full_name $port] $edge $derated $time data]
        }
      }
    }
  }

  # Clock insertion at the registers and macros
  foreach edge {rise fall} {
    set early ""
    set late ""
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set time [clock_arrival $vertex $edge min]
      if {$time ne "" && ($early eq "" || $time < $early)} {
        set early $time
      }
      set time [clock_arrival $vertex $edge max]
      if {$time ne "" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    if {$early eq "" || $late eq ""} {
      stop "no register gets a propagated $edge edge of clk"
    }
    lappend rows [list insertion_min clk $edge $derated $early clock]
    lappend rows [list insertion_max clk $edge $derated $late clock]
  }
  return $rows
}

puts "Timing [llength $inputs] inputs and [llength [all_outputs]] outputs at $corner against clk at zero delay"
set rows [measure 0]
foreach derate $derates {
  uplevel #0 $derate
}
puts "Timing them again with the derates of constraints/func.sdc"
lappend rows {*}[measure 1]

# Write the table
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "# Port timing of addax_vwp at $corner on [file tail $spef], in ps, output load $load fF"
puts $channel "arc,port,edge,derated,value,kind"
foreach row $rows {
  if {[string first , [join $row ""]] >= 0} {
    stop "a name in [join $row] holds a comma"
  }
  lassign $row arc port edge derated value kind
  puts $channel [format "%s,%s,%s,%d,%.3f,%s" $arc $port $edge $derated $value $kind]
}
close $channel
puts "Wrote $table with [llength $rows] figures"
exit 0
