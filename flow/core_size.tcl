# CELL AREAS
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFF([HL])QNx(\d)_} [$master getName] {SDF\1x\2_} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 1 "no scan twin $twin_name for [$master getName]"
    }
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $micron / $micron}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}

# CORE AND DIE
# The rows are 0.27 um and the sites 0.054 um, so both sides are rounded up to them.
set utilization $::env(SOVA_UTILIZATION)
set aspect $::env(SOVA_ASPECT)
set margin $::env(SOVA_MARGIN)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set height [expr {ceil(sqrt($core_area * $aspect) / 0.27) * 0.27}]
set width [expr {ceil($height / $aspect / 0.054) * 0.054}]

set derived [format "%.3f x %.3f" $width $height]

# Once set, the outline is held in SOVA_CORE_SIZE (width and height in um), so that
# the bump landings stay valid. The size derived from this netlist is still reported.
if {[info exists ::env(SOVA_CORE_SIZE)] && [llength $::env(SOVA_CORE_SIZE)] == 2} {
  lassign $::env(SOVA_CORE_SIZE) width height
}
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

set report [open $::env(REPORTS_DIR)/2_core_size.rpt w]
foreach {label value} [list \
    "standard cells (um2)" [format %.1f $cell_area] \
    "flops to scan" $flops \
    "scan replacement (um2)" [format %.1f $scan_area] \
    "macros (um2)" [format %.1f $macro_area] \
    "target utilization" $utilization \
    "core at the target (um)" $derived \
    "core (um)" [format "%.3f x %.3f" $width $height] \
    "utilization at floorplan" [format %.4f [expr {($cell_area + $scan_area + $macro_area) / ($width * $height)}]] \
    "CORE_AREA" $::env(CORE_AREA) \
    "DIE_AREA" $::env(DIE_AREA)] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "core size: %-28s %s" $label $value]
}
close $report
