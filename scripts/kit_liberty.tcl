# The kit's Liberty files of one corner, for the project's own OpenROAD sessions
# Every Vt flavour that the flow places is listed. The macros have a typical view only, which serves every corner.
# Sets platform, the kit's folder in the flow, and kit_liberty CORNER returns the files of SS, TT or FF.

set platform [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]

proc kit_liberty {corner} {
  set libraries {}
  foreach flavour {L R SL} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
      lappend libraries $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib$suffix
    }
  }
  foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    lappend libraries $::platform/lib/NLDM/$macro.lib
  }
  return $libraries
}
