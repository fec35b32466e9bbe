# ECO REPAIR AFTER ROUTING
# Reads the routed database and the SPEF that the extraction session wrote from it,
# repairs slew and capacitance with a margin below the library limits, then hold (in the
# first round; later rounds buffer endpoint pins) and setup, where it misses its margin, at
# both corners, legalizes the new and resized cells
# with every other cell locked, unroutes the nets whose pins changed or moved, routes them
# again globally, and writes the database for flow/eco_route.tcl.
# Where nothing changes, it writes only a file named "unchanged".
set start [clock seconds]
set work $::env(ECO_WORK)
set output $::env(ECO_OUTPUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set round $::env(ECO_ROUND)
set_thread_count $::env(ECO_THREADS)
file mkdir $work

# LIBRARIES AND DESIGN
source $::env(ECO_PLATFORM)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source flow/eco_constraints.tcl
source $::env(ECO_PLATFORM)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

# PARASITICS FROM THE ROUTED WIRES
# The SPEF comes from the extraction session ahead of this one. The resizer estimates
# the nets that it changes from placement, and the SPEF annotates every other net. A
# database that the ECO routed itself (the input of a second round) counts as routed,
# and there a placement estimate stops repair_design (EST-0104, inconsistent parasitics
# state), so the resizer keeps its own source for the changed nets.
if {![design_is_routed]} {
  estimate_parasitics -placement
}
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# HOLD AS EXTRACTED
# Endpoints under the hold margin, with their worst slack over both corners, before any
# change puts a placement estimate on their paths.
set short_endpoints [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    if {![dict exists $short_endpoints $name] || $slack < [dict get $short_endpoints $name]} {
      dict set short_endpoints $name $slack
    }
  }
}
puts "eco hold: [dict size $short_endpoints] endpoints under $hold_margin ps as extracted"

# STATE AS ROUTED
remove_fillers
set masters [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict lappend connections [$net getName] $name/[[$iterm getMTerm] getName]
    }
  }
}

# SLEW AND CAPACITANCE
# The placement's repair estimated wires from placement. With routed parasitics a few
# long nets come close to the 320 ps slew limit of the library (a 67-load write-data net
# read 323 ps at FF in run candidate_1.1), so the limits are repaired again here, with a
# margin that covers the difference between this extraction and sign-off's.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose

# HOLD AND SETUP
# Judged after the slew repair, whose new buffers may change either.
set hold_ok 1
set setup_ok 1
foreach corner {slow fast} {
  if {[worst_slack -corner $corner -min] < $hold_margin} { set hold_ok 0 }
  if {[worst_slack -corner $corner -max] < $setup_margin} { set setup_ok 0 }
}
set margins {}
if {$round == 1 && !$hold_ok} {
  lappend margins -hold -hold_margin $hold_margin
}
if {!$setup_ok} {
  lappend margins -setup -setup_margin $setup_margin -repair_tns 100
}
if {[llength $margins] > 0} {
  repair_timing {*}$margins -verbose
}

# HOLD AT ENDPOINT PINS
# From the second round on, the input is the extraction of a block that the ECO routed
# itself. An endpoint still under the margin there was judged repaired on a placement
# estimate of a net that the ECO changed (in run release_1.2 the driver net of
# u_tbu.write_valid read 6.90 fF estimated against 4.02 fF extracted, and the endpoint
# +17.4 ps against +5.9 ps). Such an endpoint gets buffers in front of its own pin instead.
# Their count rests on the extracted slack plus the delay from the first buffer's input
# to the pin, so that no estimate of the driver net enters it.
proc min_arrival_gap {from to} {
  expr {min([get_property $to arrival_min_rise] - [get_property $from arrival_min_rise],
            [get_property $to arrival_min_fall] - [get_property $from arrival_min_fall])}
}
set pin_buffers 0
if {$round > 1} {
  dict for {name slack} $short_endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco hold: $name is a port, so no buffer is put in front of it"
      continue
    }
    set first ""
    set gain 0.0
    set count 0
    while {$slack + $gain < $hold_margin && $count < 4} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $name] \
                    -buffer_name eco_hold_pin -net_name eco_hold_net]
      if {$first eq ""} { set first [get_pins [get_full_name $buffer]/A] }
      set gain [min_arrival_gap $first $pin]
      incr count
      incr pin_buffers
    }
    puts [format "eco hold: %s %.1f ps extracted, %d buffers add %.1f ps, setup %.1f ps" \
            $name $slack $count $gain [get_property $pin slack_max]]
  }
}

set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
    incr resized
  }
}
set kinds [dict create]
dict for {name inst} $changed { dict incr kinds [[$inst getMaster] getName] }
if {$added == 0 && $resized == 0} {
  puts "eco: no slew, capacitance, hold or setup repair was needed, so the routed\
        database is copied through unchanged"
  close [open $work/unchanged w]
  puts "eco repair done in [expr {[clock seconds] - $start}] s"
  exit
}
puts "eco repair: $added cells added, $resized resized ([join [lmap {master count} [lsort -stride 2 $kinds] {string cat $count " " $master}] {, }])"

# LEGALIZE NEW AND RESIZED CELLS
# Every other cell is locked while the placer runs, so that only the new and resized
# cells move and the wires of their neighbours stay valid.
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# NETS TO REROUTE
# A net is rerouted when its pins changed or moved.
set reroute [dict create]
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  set name [$net getName]
  if {![dict exists $connections $name] || [lsort [dict get $connections $name]] ne $pins} {
    dict set reroute $name 1
  }
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {name flag} $reroute { unroute [$block findNet $name] }
puts "eco reroute: [dict size $reroute] nets with changed or moved pins"

# GLOBAL ROUTE OF THE CHANGED NETS
# Every other net keeps its wires and its guides. The detailed route runs in a session
# of its own (flow/eco_route.tcl).
global_route -end_incremental -congestion_report_file $work/congestion.rpt

# OUTPUT
write_db $output
puts "eco repair done in [expr {[clock seconds] - $start}] s"
