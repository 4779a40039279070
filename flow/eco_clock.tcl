source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(THREADS)
# CLOCK ECO ON THE ROUTED DATABASE
# Reads a routed stage (ECO_SOURCE) with its own extraction, reports/<stage>.spef, and
# saves <ECO_NAME>_repair for scripts/eco_route.sh, which routes the nets that changed.
#
# Why: on run P27's final layout the own clock tree report read lclk at 423.7 ps of
# insertion and 92.1 ps of skew with sign-off's SS parasitics. Its latest registers all
# hang below four branch buffers that stand at the mouths of the macro channels
# (flow/cts.tcl puts a channel's branch buffer one micron outside its mouth): the
# channels between the two macros of completion banks 1, 2 and 3 and of posted bank 1.
# Each such branch net runs 82 to 97 um into its channel to bottom buffers that lie up
# to 70 um deep, and reads 20 to 32 ps of wire delay into the deepest, where the median
# branch reads 3.5 ps (runs/p28_clock_eco.rst). The bank 3 channel's
# branch also hangs on an upper buffer that stands among the east edge's branches, 56 um
# away (15 ps of wire). The clock tree stage balanced the leaf drivers on placement
# estimates, and the bank 3 gate clones there were already at the largest size
# (ICGx5), so nothing took these delays up. Those four branches held every register
# over 391 ps; the next branch's latest register read 380 ps.
#
# What: a branch buffer whose latest register arrives more than CLOCK_ECO_MARGIN ps
# (30 unless set) after its domain's median register is taken one level up the tree: its
# input leaves its parent's net for its grandparent's, which passes one upper buffer and
# that buffer's wires. Only connections change; no cell is added or moved, and the two
# nets of each hoist lose their wires and are routed again.
set source $::env(ECO_SOURCE)
set eco $::env(ECO_NAME)
set margin [expr {[info exists ::env(CLOCK_ECO_MARGIN)] ? $::env(CLOCK_ECO_MARGIN) : 30}]
puts "eco_clock: $eco from $source, margin $margin ps"
read_db $build/$source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
# The functional mode's constraints, as the clock tree report reads them (sclk does not
# reach the registers there)
set root [file dirname $::env(FLOW_DIR)]
set here [pwd]
cd $root
read_sdc constraints/func.sdc
cd $here
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/$source.spef
}
sta::worst_slack_cmd max

proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The registers below a clock buffer: through buffers and clock gates down to the clock
# pins of flip-flops (macros are no sinks, as in the clock tree report)
proc register_arrivals {inst} {
  set arrivals {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$sink findITerm GCLK] getNet]
      } elseif {$pin eq "CLK"} {
        set arrival [clock_arrival "[$sink getName]/CLK"]
        if {$arrival eq ""} {
          error "eco_clock: no clock arrival at [$sink getName]/CLK"
        }
        lappend arrivals $arrival
      } else {
        set output [$sink findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $arrivals
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# LATEST REGISTER BELOW EACH BRANCH BUFFER
set branches {}
set domain_arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbranch_([a-z]+)_\d+$} [$inst getName] all domain]} continue
  set arrivals [register_arrivals $inst]
  if {[llength $arrivals] == 0} {
    error "eco_clock: branch [$inst getName] reaches no register"
  }
  dict lappend branches $domain [list $inst [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  dict lappend domain_arrivals $domain {*}$arrivals
}
if {[dict size $branches] == 0} {
  error "eco_clock: no branch buffer found"
}

remove_fillers
global_route -start_incremental
set changed {}
set hoisted 0
dict for {domain members} $branches {
  set sorted [lsort -real [dict get $domain_arrivals $domain]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "eco_clock: %s: %d registers, earliest %.1f ps, median %.1f ps, latest %.1f ps" \
    $domain [llength $sorted] [lindex $sorted 0] $median [lindex $sorted end]]
  foreach member [lsort -real -decreasing -index 1 $members] {
    lassign $member inst latest count
    if {$latest <= $median + $margin} break
    set input [$inst findITerm A]
    set parent_net [$input getNet]
    set parent [driver_of $parent_net]
    if {$parent eq "NULL" || ![string match clktree_* [$parent getName]]} {
      puts "eco_clock: [$inst getName] ($count registers, latest [format %.1f $latest] ps) hangs on no upper buffer, left"
      continue
    }
    set grand_net [[$parent findITerm A] getNet]
    set grand [driver_of $grand_net]
    if {$grand eq "NULL" || ![string match clktree_* [$grand getName]]} {
      puts "eco_clock: [$inst getName] ($count registers, latest [format %.1f $latest] ps): [$parent getName] hangs on no upper buffer, left"
      continue
    }
    $input disconnect
    $input connect $grand_net
    dict set changed [$parent_net getName] $parent_net
    dict set changed [$grand_net getName] $grand_net
    incr hoisted
    puts [format "eco_clock: %s (%d registers, latest %.1f ps) moves from %s to %s" \
      [$inst getName] $count $latest [$parent getName] [$grand getName]]
  }
}
puts "eco_clock: $hoisted branch buffers moved up"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set file [open $build/reports/[string range $eco 2 end]_changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
puts "eco_clock: [dict size $changed] nets to route again"
save_stage ${eco}_repair
