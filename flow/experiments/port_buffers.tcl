# Port buffers at their pins (an experiment, not part of the flow)
#
# The global placer places each port buffer freely, and pulls it to its loads when they lie far from the pin: in run
# R9 the buffers of done_wave[0] to [5], done_valid and wave_ready stood 122 to 141 um from their pins on the north
# edge, next to the retire unit in the south, and the port net of done_wave[5] read 317.8 ps of slew at SS against
# 320 ps, driven by the BUFx2 that the budgets assume. Each port buffer more than 20 um from its pin moves to the pin,
# inside the core, before placement repair, which then buffers the long net on the block's side.
#
# The experiments of run R10 sourced it as PRE_RESIZE_TCL from the placement settings, with the file among the
# placement stage's inputs, and ran the flow to global route, once at 4 threads and once at 8: 74 buffers moved, and
# both gave +8.2 ps of setup slack and 35.4 ps of slew slack at global route, against +30.5 ps and 40.0 ps for the
# release run at 8 threads. The worst path moved from u_pending/group_indices[89] into the clock gate of
# u_reuse/gen_entry[5] to group_indices[56] into that of gen_entry[24], and the tree stage's balance ended at
# 54.7 ps instead of 63.8 ps: the moved buffers changed the placement and the tree, and the reuse unit's gate
# enables lost the slack.
# The slew of the port net of done_wave[5] itself was not measured. The flow does not use this script.

set block [ord::get_db_block]
set core [$block getCoreArea]
set limit [expr {20 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {abs($x - $px) + abs($y - $py) <= $limit} {
      continue
    }
    set nx [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set ny [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $nx $ny
    incr moved
  }
}
puts "Port buffers: $moved moved to their pins"
