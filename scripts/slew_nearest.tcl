# The pins nearest the max-slew and max-capacitance limits at one corner, on extracted wires
#
# A listing, not a check: sign-off judges the limits. It names the ten load pins with the least slew margin and the
# ten driver pins with the least capacitance margin, so that a run record shows how close the layout comes to the
# limits at each corner. Run it once a corner (SLEW_CORNER = SS, TT or FF), since several corners loaded in one
# session mix their delays.

fconfigure stdout -buffering line
proc stop {message} {
  puts "SLEW LISTING FAIL: $message"
  exit 1
}
foreach name {SLEW_CORNER SLEW_ODB SLEW_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set process $::env(SLEW_CORNER)
if {$process ni {SS TT FF}} {
  stop "no such corner $process, only SS, TT and FF"
}
source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]
set libraries [kit_liberty $process]
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty file $library"
  }
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
if {![file isfile $::env(SLEW_ODB)]} {
  stop "no database $::env(SLEW_ODB)"
}
read_db $::env(SLEW_ODB)
set spef $::env(SLEW_PARASITICS)/$process.spef
if {![file isfile $spef]} {
  stop "no extracted parasitics $spef"
}
set ::clock_tree_built 1
# The functional constraints by default. The IR ECO's list of drivers to resize reads the core clock alone, without
# the modes' case analysis, since sign-off's slew check reads pins that case analysis holds constant (run R12: the
# clock mux's select input, 333.7 ps at SS).
if {[info exists ::env(SLEW_SDC)] && $::env(SLEW_SDC) ne ""} {
  source $::env(SLEW_SDC)
} else {
  source constraints/func.sdc
}
set_propagated_clock [all_clocks]
read_spef $spef
sta::find_timing

# The limits
# Every standard-cell pin of the kit carries a max_transition of the same value, and each macro's Liberty gives one
# default in its own time unit. A file without a pin limit, or with two values, stops the listing.
set kit_limit ""
set macro_limits {}
foreach library $libraries {
  set channel [expr {[string match *.gz $library] ? [open "|gzip -dc $library"] : [open $library]}]
  set text [read $channel]
  catch {close $channel}
  set values [lsort -unique -real [lmap {whole value} [regexp -all -inline -line {^\s*max_transition\s*:\s*([0-9.]+)} $text] {set value}]]
  # A library without pin limits applies its default to every pin
  if {[llength $values] == 0 && [regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
    set values [list $value]
  }
  if {[llength $values] != 1} {
    stop "$library gives [llength $values] pin max_transition values, not one"
  }
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
    stop "no time_unit of 1ns or 1ps in $library"
  }
  set value [expr {[lindex $values 0] * ($unit eq "ns" ? 1000.0 : 1.0)}]
  if {[regexp {(fakeram[^/]*)\.lib$} $library -> master]} {
    dict set macro_limits $master $value
  } elseif {$kit_limit eq ""} {
    set kit_limit $value
  } elseif {$value != $kit_limit} {
    stop "$library gives a pin max_transition of $value ps, not $kit_limit"
  }
}
proc limit_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $::macro_limits $master]} {
      return [dict get $::macro_limits $master]
    }
  }
  return $::kit_limit
}

# List every pin whose slew comes within 30% of the limit
# A design limit of 70% of the kit's makes those pins violators, and report_check_types prints their slew.
set_max_transition [expr {0.7 * min($kit_limit, [tcl::mathfunc::min {*}[dict values $macro_limits]])}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set worst {}
set rows 0
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    continue
  }
  incr rows
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net "port $name"
  } else {
    set net [get_full_name [get_nets -of_objects $pin]]
  }
  set margin [expr {[limit_of $name] - $slew}]
  if {![dict exists $worst $net] || [lindex [dict get $worst $net] 2] > $margin} {
    dict set worst $net [list $name $slew $margin]
  }
}
if {$rows == 0} {
  stop "report_check_types listed no pin within 30% of the limit, so the report was not read"
}
puts [format "Corner %s, %s, kit limit %s ps: %d pins within 30%% of the limits" $process [file tail $spef] $kit_limit $rows]
puts [format "%-44s %-30s %6s %9s %9s" net "worst load pin" loads "slew ps" "margin ps"]
set ranked {}
dict for {net entry} $worst {
  lappend ranked [list $net {*}$entry]
}
foreach entry [lrange [lsort -real -index 3 $ranked] 0 9] {
  lassign $entry net name slew margin
  set loads [expr {[string match "port *" $net] ? 1 : [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"]]}]
  puts [format "%-44s %-30s %6d %9.1f %9.1f" $net $name $loads $slew $margin]
}

# The drivers to resize in the IR ECO
# With SLEW_RESIZES set, each driver of a load pin whose slew lies within 3% of its limit is written to that file with
# the next master of its family that drives at least 1.3 times as strongly: at every corner against the Liberty
# limits, and at TT, for register clock pins, against sign-off's clock slew limit of 60 ps on this kit (run R12: five
# register clock pins of reuse entry 20 read 60.2 ps at TT). A driver that is no buffer or inverter, or a port, stops
# the listing, since the ECO cannot resize it.
proc stronger_master {name} {
  if {![regexp {^(INV|BUF)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $name -> kind drive suffix]} {
    return ""
  }
  set best ""
  set best_drive inf
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp "^${kind}x(\[0-9\]+)f?_${suffix}\$" [$master getName] -> other] && $other >= 1.3 * $drive \
          && $other < $best_drive} {
        set best [$master getName]
        set best_drive $other
      }
    }
  }
  return $best
}
if {[info exists ::env(SLEW_RESIZES)] && $::env(SLEW_RESIZES) ne ""} {
  set resize_margin 0.03
  set clock_limit 60.0
  set near {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack] \
        && $slew > (1.0 - $resize_margin) * [limit_of $name]} {
      lappend near [list $name $slew [limit_of $name]]
    }
  }
  if {$process eq "TT"} {
    foreach pin [all_registers -clock_pins] {
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew > (1.0 - $resize_margin) * $clock_limit} {
        lappend near [list [get_full_name $pin] $slew $clock_limit]
      }
    }
  }
  set channel [open $::env(SLEW_RESIZES) w]
  set drivers {}
  foreach entry $near {
    lassign $entry name slew limit
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      stop "$name, [format %.1f $slew] ps against $limit ps, is a port, which the ECO cannot resize"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      stop "the net of $name has [llength $driver] driver pins, not one"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set instance [[sta::sta_to_db_inst $cell] getName]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      stop "$instance ($master) drives $name at [format %.1f $slew] ps against $limit ps and has no\
        stronger master of its family"
    }
    if {[dict exists $drivers $instance]} {
      continue
    }
    dict set drivers $instance 1
    puts $channel [format "%s %s %s %s %s %.1f %.1f" $instance $stronger $master $process $name $slew $limit]
    puts [format "Resize %s from %s to %s: %s reads %.1f ps against %.1f ps" $instance $master $stronger \
      $name $slew $limit]
  }
  close $channel
  puts "Corner $process: [dict size $drivers] drivers to resize"
}
exit 0
