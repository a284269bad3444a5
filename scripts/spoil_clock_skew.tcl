# Late register clock for the skew check's own failure

read_db $::env(SKEW_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Pick the first register by name
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [$inst getName]
  }
}
set register [$block findInst [lindex [lsort $registers] 0]]
set clock_pin [$register findITerm CLK]
set location [$register getLocation]

# Feed its clock pin through a chain of buffers
# Twelve small buffers put the pin well over 80 ps behind the tree at both corners. They stand on the register
# itself, unlegalized, which the parasitic estimate accepts. Their nets have no global routes, so on a routed
# database the check falls back to the placement estimate.
set net [$clock_pin getNet]
set length 12
for {set i 0} {$i < $length} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master "clock_skew_spoil_$i"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_skew_spoil_net_$i"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "Delaying the clock of [$register getName] by $length buffers"

file mkdir [file dirname $::env(SPOILED_ODB)]
write_db $::env(SPOILED_ODB)
