# ECO DETAILED ROUTE
# Reads the repaired database of flow/eco.tcl, routes its unrouted nets in detail,
# checks markers, routing and antennas, fills and connects the supplies.
#
# ECO_REROUTE=touched: every wire that the repair left stays, and the router routes the
# unrouted nets on their new guides. The router leaves routed nets alone in its first
# pass and may move them later to clear a marker, for which it keeps their guides. A
# pin whose old wire ends in one tile while all its access points lie in the next stops
# the router (DRT-1231) on a net that the repair did not touch. The session then adds
# the net of every such pin in its log to the list in ECO_EXTRA_NETS and ends with exit
# code 3, and flow/eco.sh starts a new session from the repaired database with the
# listed nets unrouted as well, at most five times. A restart in the same session kept
# what the failed route had left (markers rose from 1,683 to 2,946 and 4,204 over three
# starts in run candidate_1.1).
# ECO_REROUTE=all: every signal wire is destroyed and the router routes the whole block
# on the guides of global routing, as the route stage does.
set start [clock seconds]
set work $::env(ECO_WORK)
set mode $::env(ECO_REROUTE)
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# NETS THAT EARLIER SESSIONS FOUND WITHOUT ACCESS
set extra {}
if {$mode eq "touched" && [file exists $::env(ECO_EXTRA_NETS)]} {
  set handle [open $::env(ECO_EXTRA_NETS)]
  set extra [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $extra {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 85 "net $name of $::env(ECO_EXTRA_NETS) is not in the design" }
  unroute $net
}
if {[llength $extra] > 0} {
  puts "eco route: [llength $extra] nets unrouted for pins that lost their access: [join $extra { }]"
}

set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$mode eq "all"} { unroute $net }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} { incr unguided }
  }
}
puts "eco route ($mode): $unrouted nets to route"
if {$unguided > 0} {
  utl::error FLW 83 "$unguided nets to route have no guides"
}

set_routing_layers -signal M2-M7
set args [list -droute_end_iter 64 -verbose 1 -output_drc $work/drc_$mode.rpt]
proc route {args} {
  global block mode
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {!$failed} return
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$mode eq "touched" && [llength $pins] > 0} {
    set handle [open $::env(ECO_EXTRA_NETS) a]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] \
                   findITerm [string range $pin [expr {$slash + 1}] end]]
      set name [[$iterm getNet] getName]
      puts $handle $name
      puts "eco route: $name is listed for a new session, for $pin"
    }
    close $handle
    exit 3
  }
  error $message
}
route {*}$args

# ANTENNAS, AS THE ROUTE STAGE REPAIRS THEM
set rounds 0
while {[check_antennas -report_file $work/antennas_$mode.rpt] > 0 && $rounds < 5} {
  repair_antennas
  route {*}$args
  incr rounds
}
set antenna [check_antennas -report_file $work/antennas_$mode.rpt]

set markers [detailed_route_num_drvs]
puts "eco route ($mode): $markers markers, $antenna antenna violations, $rounds antenna rounds"
if {$markers > 0} {
  utl::error FLW 80 "detailed route ended with $markers markers, see $work/drc_$mode.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 81 "the design has unrouted nets after the ECO"
}
if {$antenna > 0} {
  utl::error FLW 82 "$antenna antenna violations after the ECO, see $work/antennas_$mode.rpt"
}

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUTPUT)
puts "eco route ($mode) done in [expr {[clock seconds] - $start}] s"
