# Clock skew of the core clock

# The specification's skew limit of the clock tree, in ps
set limit 80.0
set corners {slow fast}

# Measure one corner
# Each corner runs in an openroad session of its own, because with several corners loaded in one session the
# clock arrivals of one corner mix into the other's.
if {[info exists ::env(SKEW_CORNER)]} {
  fconfigure stdout -buffering line
  set corner $::env(SKEW_CORNER)
  proc stop {message} {
    puts "Corner $::corner not measured: $message"
    exit 1
  }
  if {$corner ni $corners} {
    stop "no such corner, only $corners"
  }

  # Read the kit's Liberty for this corner
  source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]
  set process [dict get {slow SS fast FF} $corner]
  set libraries [kit_liberty $process]
  foreach library $libraries {
    if {![file exists $library]} {
      stop "no Liberty file $library"
    }
  }
  puts "Reading [llength $libraries] Liberty files for the $corner corner ($process, macros typical)"
  source $platform/liberty_suppressions.tcl
  foreach library $libraries {
    read_liberty $library
  }

  # Read the database
  if {![info exists ::env(SKEW_ODB)] || ![file isfile $::env(SKEW_ODB)]} {
    stop "no database to read (SKEW_ODB)"
  }
  puts "Reading $::env(SKEW_ODB)"
  read_db $::env(SKEW_ODB)

  # Read the functional constraints on the built tree
  # The flow reads its constraints again after the tree with this flag set, so that port budgets count from the
  # mean arrival at the registers.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  puts "Reading constraints/func.sdc"
  source constraints/func.sdc
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    stop "the constraints define no clock clk"
  }
  set_propagated_clock [all_clocks]

  # Read extracted parasitics, or estimate them as the database allows
  # SKEW_PARASITICS names a folder of extracted SPEF, one file a corner, as the sign-off run writes them.
  if {[info exists ::env(SKEW_PARASITICS)] && $::env(SKEW_PARASITICS) ne ""} {
    set spef $::env(SKEW_PARASITICS)/$process.spef
    if {![file isfile $spef]} {
      stop "no extracted parasitics $spef"
    }
    set parasitics "extracted from [file tail $spef]"
    read_spef $spef
  } elseif {[grt::have_routes]} {
    set parasitics "global routing estimate"
    estimate_parasitics -global_routing
  } else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
  }
  puts "Parasitics: $parasitics"

  # Collect the clock pins of registers and macros
  # A clock gate is a node of the tree, not a sink, and all_registers leaves it out.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock]} {
      lappend sinks [list $pin macro]
    } else {
      lappend sinks [list $pin register]
    }
  }
  if {![llength $sinks]} {
    stop "the database has no register or macro clock pin"
  }

  # Take each sink's rising clock arrival
  # The midway between the early and the late arrival is the tree's own delay, since the 5% derates of the two
  # sides cancel there.
  puts "Timing [llength $sinks] clock pins, midway between early and late arrival"
  sta::find_timing
  set arrivals {}
  set unclocked {}
  foreach sink $sinks {
    lassign $sink pin kind
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        break
      }
      lappend times [expr {[$path arrival] * 1e12}]
    }
    if {[llength $times] != 2} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list [get_full_name $pin] $kind [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
  }
  if {[llength $unclocked]} {
    stop "[llength $unclocked] clock pins get no propagated rising edge of clk, first [lindex $unclocked 0]"
  }

  # Report the spread by kind of sink
  set arrivals [lsort -real -index 2 $arrivals]
  set figures {}
  foreach {group kinds} {registers register macros macro all {register macro}} {
    set times {}
    foreach arrival $arrivals {
      if {[lindex $arrival 1] in $kinds} {
        lappend times [lindex $arrival 2]
      }
    }
    if {![llength $times]} {
      stop "no clock pin of $group"
    }
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $group [list [llength $times] [expr {$latest - $earliest}]]
    puts [format "  %-9s %5d pins  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
      $group [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
  }

  # List the earliest and latest pins
  puts "  earliest pins"
  foreach arrival [lrange $arrivals 0 4] {
    puts [format "    %6.1f ps  %-8s  %s" [lindex $arrival 2] [lindex $arrival 1] [lindex $arrival 0]]
  }
  puts "  latest pins"
  foreach arrival [lreverse [lrange $arrivals end-4 end]] {
    puts [format "    %6.1f ps  %-8s  %s" [lindex $arrival 2] [lindex $arrival 1] [lindex $arrival 0]]
  }

  # Hand the figures to the calling session
  lassign [dict get $figures registers] registers register_skew
  lassign [dict get $figures macros] macros macro_skew
  lassign [dict get $figures all] pins skew
  puts [format "Corner %s: skew %.1f ps over %d registers and %d macros (registers %.1f ps, macros %.1f ps), %s" \
    $corner $skew $registers $macros $register_skew $macro_skew $parasitics]
  exit 0
}

# Run one session a corner
set openroad [auto_execok openroad]
if {$openroad eq ""} {
  puts "CLOCK SKEW FAIL: no openroad to run the corners"
  exit 1
}
if {![info exists ::env(SKEW_ODB)] || ![file isfile $::env(SKEW_ODB)]} {
  puts "CLOCK SKEW FAIL: no database to read (SKEW_ODB)"
  exit 1
}
set results {}
set problems {}
foreach corner $corners {
  puts "Clock skew of clk in func mode at the $corner corner"
  set ::env(SKEW_CORNER) $corner
  set started [clock seconds]
  set session [open "|$openroad -no_splash -threads [thread_count] -exit [info script] 2>@1" r]
  set result ""
  while {[gets $session line] >= 0} {
    puts "  $line"
    flush stdout
    if {[regexp {^Corner \S+: skew ([0-9.]+) ps over .* registers .* macros .*, (.*)$} $line -> skew parasitics]} {
      set result [list $skew $parasitics]
    }
  }
  if {[catch {close $session}] || $result eq ""} {
    lappend problems "$corner corner not measured"
  } else {
    dict set results $corner $result
  }
  puts "  ([expr {[clock seconds] - $started}] s)"
}

# Hold the skew to the limit at every corner
set figures {}
set over {}
dict for {corner result} $results {
  lassign $result skew parasitics
  lappend figures [format "%.1f ps at %s" $skew $corner]
  if {$skew > $limit} {
    lappend over $corner
  }
}
if {[llength $problems]} {
  puts "CLOCK SKEW FAIL: [join [concat $problems $figures] ", "] ([file tail $::env(SKEW_ODB)])"
  exit 1
}
regsub { from \S+\.spef$} $parasitics {} parasitics
set source "[file tail $::env(SKEW_ODB)], $parasitics"
if {[llength $over]} {
  puts [format "CLOCK SKEW FAIL: %s, above the limit of %.0f ps at %s (%s)" [join $figures ", "] $limit [join $over " and "] $source]
  exit 1
}
puts [format "CLOCK SKEW PASS: %s, within the limit of %.0f ps (%s)" [join $figures ", "] $limit $source]
exit 0
