set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 30 "scan_en drives no net" }

# RESET SYNCHRONISER
# The flops with an asynchronous reset are its first stage, its acknowledge chain
# and the two handshake acknowledges. The flops that follow them directly (through
# buffers or inverters at most) are its later stages and stay unscanned too, since
# scan_mode bypasses the whole synchroniser.
proc register_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return NULL }
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { set iterm $candidate }
    }
  }
  return NULL
}

set synchroniser {}
foreach inst [$block getInsts] {
  if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} { lappend synchroniser $inst }
}
if {![llength $synchroniser]} { utl::error FLW 34 "no flop with an asynchronous reset: the rst_n synchroniser is missing" }
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {$inst in $synchroniser || ![[$inst getMaster] isSequential]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [register_behind $data] in $synchroniser} {
      lappend synchroniser $inst
      set grown 1
    }
  }
}

# SCAN FLOPS
# Every other flop becomes the mux-D scan flop of the same edge and drive. SI stays
# open until the chains are stitched after global placement.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {$inst in $synchroniser || ![regsub {^DFF([HL])QNx(\d)_} [$master getName] {SDF\1x\2_} twin_name]} {
    if {[$master isSequential] && ![$master isBlock]} { lappend kept "$name ([$master getName])" }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { utl::error FLW 31 "no scan twin $twin_name for $name" }

  # dbInst swapMaster refuses masters with more pins, so the flop is rebuilt under
  # its own name with the same nets.
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set scan_flop [odb::dbInst_create $block $twin "${name}.scan_new"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 32 "scan replacement: $replaced flops replaced, [llength $kept] kept"
foreach entry $kept { utl::info FLW 33 "not scanned: $entry" }
