source $::env(FLOW_DIR)/setup.tcl
# ECO_RESULT: the last timing ECO round's stage (7_eco3 unless set)
set eco_result [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "7_eco3"}]
read_db $build/$eco_result.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# The repair commands want wire values, though every net is timed on extracted parasitics
set_estimate_rc
set block [ord::get_db_block]

# TRIM ECO: THRESHOLD VOLTAGE SWAPS ON THE TIMING ECO'S DATABASE
# The timing ECO (flow/eco.tcl) repairs on the route's parasitics and then routes every
# signal net again, which moves each net's parasitics: on run P15 that route took setup
# from the +6.0 ps that its repair reached to -16.3 ps at SS on 4 endpoints, and left 100
# slew misses on wires that only the new route made. Any repair that adds or moves a
# cell needs a new route, and on this block a new route has brought new misses every
# time (runs/p13_grt_repair.rst): the incremental route stays at thousands of
# violations, and a full one moves every net again (run P15's trim trials: -104.9 ps of
# setup and 57 slew misses after a repair to +25 ps).
#
# This stage therefore only swaps cells for their twins of another threshold voltage.
# The kit draws the RVT, LVT and SLVT version of each cell alike but for the implant
# layer, with the same size and pins, so every wire stays as routed and the timing ECO's
# extraction stays exact. The stage fails if any other change is made.
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/$eco_result.spef
}

proc masters {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

# The SLVT twin of a cell, or nothing if it is SLVT already or has no twin
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master all stem flavor]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  puts "eco: $label: [regexp -all {VIOLATED} $text] slew and capacitance violations"
}

set before [masters]
report_state before
# The global router follows every swap through its database callbacks, which need its
# incremental mode (without it, a swap stopped the session with a segmentation fault in
# the router's callback). The mode is never ended: ending it routed the nets of the
# swapped cells again and took the detailed wires of 241 of them.
global_route -start_incremental

# SETUP
# Only the threshold voltage swap move; the margin covers the difference between the
# flow's extraction and sign-off's (setup within 0.1 ps on run P15)
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -repair_tns 100 -max_passes 10
report_state "after setup repair"

# SLEW
# Every net with a pin over 300 ps at either corner (the kit's limit is 320 ps) gets the
# SLVT twin of its driver, in up to three passes, since a swap speeds the driver's output
# and the next pass reaches the drivers further up
set_max_transition 300 [current_design]
for {set pass 1} {$pass <= 3} {incr pass} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set swapped 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $driver] 0]]
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "eco: slew pass $pass: [regexp -all {VIOLATED} $text] pins over 300 ps, $swapped drivers swapped to SLVT"
  if {$swapped == 0} break
}
# Back to the kit's limit, which every pin carries
set_max_transition 320 [current_design]
report_state "after slew repair"

# HOLD
# A faster cell shortens hold paths too: any swapped cell whose output then fails hold
# at the fast corner goes back to its own flavour, until none fails
for {set pass 1} {$pass <= 5} {incr pass} {
  set reverted 0
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} continue
    # The timing graph names cells without the database's escapes
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {[llength $cell] != 1} { error "eco: no single cell in the timing graph for $name" }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_property $output slack_min] < 0} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr reverted
        break
      }
    }
  }
  puts "eco: hold pass $pass: $reverted cells back to their own flavour"
  if {$reverted == 0} break
}
report_state "after hold check"

# The swaps are written out and made on the timing ECO's database by
# flow/eco_trim_apply.tcl in a session of its own: in this one the global router's
# callbacks took the wires of 49 nets of swapped cells even with its incremental mode
# left open (241 when it was ended), while plain swaps keep every wire.
set file [open $build/reports/7_trim_swaps.txt w]
puts $file "# Threshold voltage swaps of the trim ECO (flow/eco_trim.tcl): instance, master, new master"
set swaps 0
dict for {name master} [masters] {
  if {![dict exists $before $name]} { error "eco: new instance $name" }
  set old [dict get $before $name]
  if {$old eq $master} continue
  puts $file "$name $old $master"
  incr swaps
}
close $file
if {[dict size [masters]] != [dict size $before]} { error "eco: the instance count changed" }
puts "eco: $swaps swaps written to $build/reports/7_trim_swaps.txt"
