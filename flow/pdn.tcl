# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bump pattern's offset for each top layer
# Straps of one rail repeat every 50 um, the other rail's lie 25 um between them. An even number of straps, centred on
# the core, gives both rails the same count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width 1.6
set rail_pitch 50.0
foreach {layer span} [list M8 [expr {double([$core dy]) / $dbu}] M9 [expr {double([$core dx]) / $dbu}]] {
  set count [expr {int(($span - $strap_width) / ($rail_pitch / 2)) + 1}]
  set count [expr {$count - $count % 2}]
  set first [expr {($span - ($count - 1) * $rail_pitch / 2) / 2}]
  set bump_offset($layer) [expr {$first - $strap_width / 2}]
  puts [format "Power grid: %s has %d straps, the first centred %.3f um into the core" $layer $count $first]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$rail_pitch / 2 - $strap_width}] \
  -pitch $rail_pitch -offset $bump_offset(M8)
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$rail_pitch / 2 - $strap_width}] \
  -pitch $rail_pitch -offset $bump_offset(M9)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias
# The default arrays put V6 and V7 cuts 34 nm apart and V8 cuts closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Each macro has supply stripes on M4 across its width. M5 straps over its whole height cross every one of them.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_names] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
