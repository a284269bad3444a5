# Share of cells by threshold voltage

# Count the standard cells by flavour
# Taps, fillers and decaps carry no logic and are left out.
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "VT SHARE FAIL: no database to read (CHECK_ODB)"
  exit 1
}
puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set counts [dict create LVT 0 RVT 0 SLVT 0]
set unknown 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  switch -regexp $master {
    {_ASAP7_75t_L$} {dict incr counts LVT}
    {_ASAP7_75t_R$} {dict incr counts RVT}
    {_ASAP7_75t_SL$} {dict incr counts SLVT}
    default {
      puts "  cell $master has no known flavour"
      incr unknown
    }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0 || $unknown} {
  puts "VT SHARE FAIL: $total cells counted, $unknown of unknown flavour"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "  %-4s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# Hold SLVT to the specification's 35%
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > 35.0} {
  puts [format "VT SHARE FAIL: SLVT is %.1f%% of %d cells, above 35%%" $share $total]
  exit 1
}
puts [format "VT SHARE PASS: SLVT is %.1f%% of %d cells" $share $total]
exit 0
