# SCAN OUTPUTS
# Each chain's output gate drives its scan_out port, which would then meet logic with no
# buffer. The flow's port buffering ran before the chains were stitched, so a buffer is
# added here beside the gate.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { utl::error FLW 71 "[$bterm getName] has [llength $drivers] drivers" }
  set gate [[lindex $drivers 0] getInst]
  if {[string match BUF* [[$gate getMaster] getName]]} continue
  regexp {\[(\d+)\]} [$bterm getName] -> chain
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$gate getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
