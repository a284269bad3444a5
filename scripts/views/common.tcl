# Shared steps of the view writers

fconfigure stdout -buffering line

proc stop {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

source [file join [file dirname [file normalize [info script]]] .. kit_liberty.tcl]

# Read the Liberty of one corner
# Every Vt flavour that the flow places is read. The macros have a typical view only, which serves every corner.
proc read_corner {corner} {
  if {$corner ni {SS TT FF}} {
    stop "no such corner $corner, only SS, TT and FF"
  }
  set libraries [kit_liberty $corner]
  foreach library $libraries {
    if {![file isfile $library]} {
      stop "no Liberty file $library"
    }
  }
  puts "Reading [llength $libraries] Liberty files at $corner (macros typical)"
  source $::platform/liberty_suppressions.tcl
  foreach library $libraries {
    read_liberty $library
  }
}

proc read_database {path} {
  if {![file isfile $path]} {
    stop "no database $path"
  }
  puts "Reading $path"
  read_db $path
}

proc read_parasitics {path} {
  if {![file isfile $path]} {
    stop "no parasitics $path"
  }
  puts "Reading $path"
  read_spef $path
}

# Constraint lines of one mode, with the project's own sourced files inlined
# A line that continues on the next, or a source of anything outside constraints/, stops the writer, since the
# views rewrite these files line by line.
proc constraint_lines {path} {
  if {![file isfile $path]} {
    stop "no constraints $path"
  }
  set channel [open $path]
  set lines {}
  set number 0
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    incr number
    if {[string match {*\\} $line] || ![info complete $line]} {
      stop "$path line $number continues on the next line"
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[string match constraints/* $sourced]} {
        lappend lines {*}[constraint_lines $sourced]
        continue
      }
      if {$sourced ne "/opt/signoff/sdc.tcl"} {
        stop "$path line $number sources $sourced"
      }
    }
    lappend lines $line
  }
  close $channel
  return $lines
}

# Write lines to a file, with a header line first
proc write_lines {path header lines} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  if {$header ne ""} {
    puts $channel $header
  }
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# Leave out the lines of some commands
proc drop_commands {lines commands} {
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[lindex [regexp -inline {^\s*(\S+)} $line] 1] in $commands} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  return [list $kept $dropped]
}
