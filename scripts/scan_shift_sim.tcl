# Netlist for the scan shift simulation

# Write the placed or final database as Verilog
if {![file exists $::env(SCAN_ODB)]} {
  puts "scan shift: no database $::env(SCAN_ODB)"
  exit 2
}
puts "scan shift: reading $::env(SCAN_ODB)"
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "scan shift: wrote $::env(SCAN_NETLIST)"
