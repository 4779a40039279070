# ECO DETAILED ROUTE: ONE ATTEMPT IN A SESSION OF ITS OWN
# scripts/eco_route.sh runs this script once per attempt, each time in a new OpenROAD
# session, for the ECO round ECO_NAME (7_eco or 7_eco2; below, 7_eco stands for it), and
# keeps its state in $BUILD/eco_route (eco2_route for the second round):
#   source     the stage whose database the attempt reads (7_eco_repair at first)
#   free_nets  nets that lose their wires after reading it, before the route
#   round      the round of violation repair (1 at first)
# An attempt ends in one of three ways:
#   exit 0  no router violation: fillers, supply connections and checks, stage 7_eco saved
#   exit 3  a next attempt is due: the router stopped on a pin without access point
#           (DRT-1231), whose net is added to free_nets; or a round ended with violations,
#           whose nets lose their wires in a database saved as the next round's source
#   error   anything else, among them violations left after the last round
# Why a new session: on run P17 a detailed route run again in the session of a stopped
# attempt began with that attempt's violation markers still counted (11,643 at 10% of its
# first iteration), so every retry there started from a false count.
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "7_eco"}]
set tag [string range $eco 2 end]
set state $build/${tag}_route

proc read_state {name} {
  global state
  set file [open $state/$name]
  set text [string trim [read $file]]
  close $file
  return $text
}
proc write_state {name text} {
  global state
  set file [open $state/$name w]
  puts $file $text
  close $file
}

set source [read_state source]
# One net name a line, read as text: a name such as u_order_engine.group_word\[60\] keeps
# its escapes (read as a Tcl list, run P26's seventh attempt lost them and found no net)
set free [lsearch -all -inline -not -exact [split [read_state free_nets] "\n"] ""]
set round [read_state round]
set attempt $::env(ECO_ATTEMPT)
read_db $build/$source.odb
set block [ord::get_db_block]
puts "eco_route: attempt $attempt, round $round, from $source, [llength $free] nets freed first"

proc free_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: net $name is not in the database" }
  if {[$net isSpecial]} { error "eco_route: net $name is a supply net" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach name $free {
  free_net $block $name
}

# The router's iterations are capped: on trial R's layout the full route reached 2 metal
# spacing violations early and kept them from then to its 64th iteration (about 40
# minutes). Violations left after a round are mended in the next one: the nets that the
# violation report names lose their wires and are routed again, around the others, up to
# ECO_ROUTE_ROUNDS rounds (3 unless set).
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 30}]
set route_rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]

# Nets named in the router's violation report, whose entries read
#   violation type: <rule>
#     srcs: net:<name> net:<name> inst:<name> ...
#     bbox = ( x1, y1 ) - ( x2, y2 ) on Layer <layer>
# A violation that names no net cannot be mended by routing again, so it stops the stage.
proc drc_nets {report} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets {}
  set violations 0
  foreach line $lines {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line all srcs]} continue
    set named [regexp -all -inline {net:(\S+)} $srcs]
    if {[llength $named] == 0} {
      error "eco_route: a violation in $report names no net: $line"
    }
    foreach {all name} $named {
      dict set nets $name 1
    }
  }
  if {$violations == 0} {
    error "eco_route: no violation read in $report"
  }
  return [dict keys $nets]
}

set report $build/reports/${tag}_drc.rpt
file delete -force $report
set log $build/reports/${tag}_droute_$attempt.log
utl::teeFileBegin $log
set failed [catch {detailed_route -output_drc $report -verbose 1 \
  -drc_report_iter_step 1 -droute_end_iter $route_iterations} message]
utl::teeFileEnd
set file [open $log]
set text [read $file]
close $file

if {$failed} {
  # Should the router stop on a pin that has no access point (DRT-1231), the error names
  # the pin: that pin's net loses its wire too and the next attempt starts again from the
  # same database. Any other stop fails the stage.
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  puts "eco_route: attempt $attempt stopped ($message), [expr {[llength $pins] / 2}] pins named"
  if {[llength $pins] == 0} {
    error "eco_route: detailed route failed: $message"
  }
  foreach {all pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_route: no instance for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no net on pin $pin" }
    set name [[$iterm getNet] getName]
    if {[lsearch -exact $free $name] >= 0} {
      error "eco_route: DRT-1231 again at $pin, whose net $name was already freed"
    }
    puts "eco_route: the next attempt frees $name at $pin"
    lappend free $name
  }
  write_state free_nets [join $free "\n"]
  exit 3
}

# A layout with router violations is no ECO result (the incremental route of run P13 ran
# all its iterations at 2,514 and the stage still saved its database): the stage fails on
# any left after the last round, or on a log that does not give the count, and keeps the
# database for reading.
set counts [regexp -all -inline {Number of violations = (\d+)\.} $text]
if {[llength $counts] == 0} {
  error "eco_route: no violation count in $log"
}
set violations [lindex $counts end]
puts "eco_route: round $round (attempt $attempt) ended with $violations violations"
if {$violations > 0} {
  file copy -force $report $build/reports/${tag}_drc_round$round.rpt
  if {$round >= $route_rounds} {
    save_stage ${eco}_violations
    error "eco_route: detailed route left $violations violations (database ${eco}_violations.odb, $report)"
  }
  set named [drc_nets $report]
  puts "eco_route: round $round: [llength $named] nets named by $violations violations lose their wires: [join $named { }]"
  foreach name $named {
    free_net $block $name
  }
  incr round
  save_stage ${eco}_round$round
  write_state source ${eco}_round$round
  write_state free_nets ""
  write_state round $round
  exit 3
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas

save_stage $eco
