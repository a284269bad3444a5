# Spoiled database for the checks' own failures

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Turn one macro of the north-west pair so that its pins face the west die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_pending_bank0/* [$inst getName]]} {
    puts "Turning [$inst getName] from [$inst getOrient] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Move every LVT cell to its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem] && [set twin [$db findMaster ${stem}SL]] ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Moved $swapped cells from LVT to SLVT"

# Widen the die by one site, off the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
puts "Widened the die by one site"

file mkdir [file dirname $::env(SPOILED_ODB)]
write_db $::env(SPOILED_ODB)
