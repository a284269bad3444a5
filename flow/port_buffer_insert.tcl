# Put a buffer between an input port and all of its loads
# Shared by the flow's port buffering and the IR ECO. The buffer is created unplaced, and the caller places it. It
# returns the buffer and its output net.
proc port_buffer_insert {bterm master inst_name net_name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set inner [odb::dbNet_create $block $net_name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return [list $buffer $inner]
}
