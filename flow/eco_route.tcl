# Procedures of the trim ECO (flow/eco_trim.tcl): which cells a repair touched, their
# legalisation with every other cell locked, and the detailed route of the changed nets
# with its retries. flow/eco.tcl holds the same steps written out in line (its database,
# that of run P15, was built from that text, so the text stays as it is).

# Each instance's master and place, to find what repair touched
proc eco_snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Instances added or resized since the snapshot
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Added and resized cells are legalised with one free site on either side, every other
# placed cell locked, so that only they move (DRT-1231 on scan pins of untouched flops
# that a new cell abutted, runs P10 and P13)
proc eco_place {changed} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded {}
  foreach inst $changed {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    lappend padded [sta::find_instance [$inst getName]]
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# Signal nets on the pins of cells added, resized or moved since the snapshot lose their
# wires; their number is returned
proc eco_free_changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $nets]
}

# Nets named in the router's violation report, whose entries read
#   violation type: <rule>
#     srcs: net:<name> net:<name> inst:<name> ...
# A violation that names no signal net cannot be mended by routing again, so it is an
# error, as is a report without any violation.
proc eco_drc_nets {report} {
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
    # Supply nets keep their shapes; the signal nets of the violation are routed again
    set signal {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net isSpecial]} continue
      lappend signal $name
    }
    if {[llength $signal] == 0} {
      error "eco: a violation in $report names no signal net: $line"
    }
    foreach name $signal {
      dict set nets $name 1
    }
  }
  if {$violations == 0} {
    error "eco: no violation read in $report"
  }
  return [dict keys $nets]
}

proc eco_free_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: the violation report names net $name, which the database lacks" }
  if {[$net isSpecial]} { error "eco: the violation report names supply net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Detailed route of the nets without wires, around the wires that stay. A stop on a pin
# without access point (DRT-1231) frees that pin's net and starts again, up to eight
# attempts. The router's iterations are capped; violations left after a round free the
# nets that the report names, which are routed again in the next round, up to three
# rounds. Any violation left after the last round, or a log without the count, fails the
# stage, which then saves its database as NAME_violations for reading.
proc eco_detailed_route {name iterations} {
  global build
  set block [ord::get_db_block]
  set attempt 1
  set round 1
  while 1 {
    set log $build/reports/${name}_droute_$attempt.log
    set report $build/reports/${name}_drc.rpt
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations} message]
    utl::teeFileEnd
    set file [open $log]
    set text [read $file]
    close $file
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
      puts "eco: detailed route attempt $attempt stopped ($message), [expr {[llength $pins] / 2}] pins named"
      if {$attempt == 8 || [llength $pins] == 0} {
        error "eco: detailed route failed: $message"
      }
      foreach {all pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on pin $pin" }
        puts "eco: freeing [[$iterm getNet] getName] at $pin"
        eco_free_net [[$iterm getNet] getName]
      }
      incr attempt
      continue
    }
    set counts [regexp -all -inline {Number of violations = (\d+)\.} $text]
    if {[llength $counts] == 0} {
      error "eco: no violation count in $log"
    }
    set violations [lindex $counts end]
    puts "eco: detailed route round $round (attempt $attempt) ended with $violations violations"
    if {$violations == 0} return
    if {$round == 3} {
      save_stage ${name}_violations
      error "eco: detailed route left $violations violations (database ${name}_violations.odb, $report)"
    }
    set named [eco_drc_nets $report]
    puts "eco: round $round: [llength $named] nets named by $violations violations lose their wires: [join $named { }]"
    foreach net $named {
      eco_free_net $net
    }
    file copy -force $report $build/reports/${name}_drc_round$round.rpt
    incr round
    incr attempt
  }
}
