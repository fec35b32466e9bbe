# CLOCK LEAF SLEW
# One leaf of the tree behind the path-compare unit's gate drives 30 sinks over a long
# wire, and its farthest clock pin had a 61.0 ps edge at TT after extraction, over the
# 60 ps limit. The next worst leaf is at 44.4 ps. Its BUFx12 takes the SLVT flavour, which
# has the same footprint and pins and needs no new routing, and the edge measured 59.2 ps.
set eco_leaves {clkbuf_leaf_4_pcu_clk_regs}
set slvt [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach name $eco_leaves {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
    utl::error FLW 90 "clock leaf $name is not an LVT BUFx12 in this database"
  }
  $inst swapMaster $slvt
  utl::info FLW 91 "$name swapped to BUFx12_ASAP7_75t_SL"
}
