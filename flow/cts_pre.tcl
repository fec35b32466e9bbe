# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and
# M5 at about 19, so the tree is built for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM has a clock gate of its own, which the placer put beside its enable logic, up
# to 100 um from the macro. The gate's output then reached the clock pin over a long wire
# with a slow edge, and the SRAM was clocked 27 ps after the flops that feed it, which left
# 3.8 ps of hold at FF after routing. Each gate is moved in front of its macro's clock pin
# before the tree is built, and legalized with the tree.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 72 "[$inst getName]: its clock pin is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 3 * $micron - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $micron}]
  }
  $gate setLocation $x $y
  utl::info FLW 73 "clock gate [$gate getName] moved to ([expr {double($x) / $micron}], [expr {double($y) / $micron}])"
}
