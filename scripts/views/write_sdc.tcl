# Constraints of one mode at one corner, with the port budgets as numbers

source [file join [file dirname [info script]] common.tcl]

set mode [setting VIEWS_MODE]
set corner [setting VIEWS_CORNER]
set odb [setting VIEWS_ODB]
set out [setting VIEWS_OUT]
set variant [setting VIEWS_VARIANT]
set spef $out/spef/addax_vwp_$corner.spef
set source_sdc constraints/$mode.sdc
set lines [constraint_lines $source_sdc]

# Time the mode on the routed layout as sign-off does
read_corner $corner
read_database $odb
read_parasitics $spef
set ::clock_tree_built 1
puts "Reading $source_sdc"
source $source_sdc
read_parasitics $spef
sta::find_timing

# Clock arrival at a register pin, early (min) or late (max), in ps
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    stop "[get_full_name $pin] gets no propagated rising edge of $clock"
  }
  return $found
}

# Rewrite the budgets
# OpenSTA counts a -max delay from the reference pin's late arrival and a -min delay from its early one. An
# input's delay adds that arrival and an output's subtracts it, so the numbers below time every port as the
# reference pin did in this session.
set written {}
set references {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set pin ""
    foreach {key chosen} [array get ::clock_arrival::chosen] {
      if {[string match "$clock,*" $key]} {
        set pin $chosen
      }
    }
    if {$pin eq ""} {
      stop "$source_sdc gave $clock no reference pin on the built tree"
    }
    set early [arrival $pin $clock min]
    set late [arrival $pin $clock max]
    dict set references $name [list $clock $early $late]
    lappend written [format "# %s reaches the registers at %.1f ps on average at %s. The budgets below count from the register" \
      $clock [mean_clock_arrival $clock] $corner]
    lappend written [format "# nearest that mean, %s, which it reaches at %.1f ps early and %.1f ps late." \
      [get_full_name $pin] $early $late]
    lappend written "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $line \
      -> indent command name side budget targets]} {
    if {![dict exists $references $name]} {
      stop "$source_sdc line $number uses \$$name, which no at_mean_arrival set"
    }
    lassign [dict get $references $name] clock early late
    set shift [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $shift : $budget - $shift}]
    lappend written [format "%s%s -clock %s %s %.2f %s" $indent $command $clock $side $delay $targets]
    continue
  }
  if {[regexp {/opt/|at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
    stop "$source_sdc line $number is not understood: $line"
  }
  lappend written $line
}
if {![dict size $references]} {
  stop "$source_sdc sets no budget from at_mean_arrival"
}

set sdc $out/sdc/addax_vwp_${mode}_$corner.sdc
write_lines $sdc "# Constraints of addax_vwp in mode $mode at $corner, written by make views VIEWS_VARIANT=$variant. Do not edit." $written
puts "Wrote $sdc"
exit 0
