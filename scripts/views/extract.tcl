# Parasitics of the routed block

source [file join [file dirname [info script]] common.tcl]

set odb [setting VIEWS_ODB]
set out [setting VIEWS_OUT]
read_database $odb

# Extract with the platform's rules
# The kit's rules hold one process model, so the three corners share one extraction. Via resistance is the
# database's own, which the platform's setRC.tcl gives every cut layer.
set rules $platform/rcx_patterns.rules
if {![file isfile $rules]} {
  stop "no extraction rules $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Write one file a corner
file mkdir $out/spef
write_spef $out/spef/extracted.spef
foreach corner {SS TT FF} {
  file copy -force $out/spef/extracted.spef $out/spef/addax_vwp_$corner.spef
}
file delete $out/spef/extracted.spef
puts "Wrote $out/spef/addax_vwp_{SS,TT,FF}.spef, extracted with [file tail $rules]"
exit 0
