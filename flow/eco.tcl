source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Repair needs the wire estimates for the buffers it adds, though timing uses the extracted parasitics
set_estimate_rc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set block [ord::get_db_block]

# TIMING ECO ON THE ROUTED DATABASE
# Parasitics are those that flow/extract.tcl extracted from the routed wires, in a
# session of its own, since extraction drops the router's patches. Setup is repaired
# by sizing only, so that routed nets keep their pins; hold by buffers. Cells that
# repair adds or resizes are placed incrementally, every other cell stays locked, and
# only the nets whose pins changed are routed again.
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/7_route.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Snapshot of every instance's master and place, to find what repair touched
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
set before [snapshot]

remove_fillers
global_route -start_incremental
# Slew and capacitance first, on the extracted wires: nets that the router took around
# the macros carry far more wire than placement saw (run P10: 2.0 ns of slew and 70 fF)
repair_design -slew_margin 10 -cap_margin 10
# Sizing passes are capped, since a path that sizing cannot mend would take every pass
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100 -max_passes 10
# Hold is repaired while setup still fails elsewhere, since hold paths here are the
# short scan and bank paths that setup repair does not touch (run P10: without
# -allow_setup_violations hold repair added 6 buffers for 964 failing endpoints).
# The margin is small because the stage times extracted wires, not an estimate: at
# 25 ps, 21,665 endpoints of run P13 fell inside it.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 5
set_dont_use [get_lib_cells HB*]
set after [snapshot]
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $changed cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the pins of added, resized or moved cells lose their wires and are routed again
set nets {}
foreach inst [$block getInsts] {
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
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
# The router can stop on a pin of an untouched cell beside a new one that has no access
# point left (DRT-1231, run P10 on a scan enable pin). The nets on such pins lose their
# wires as well, and the route starts again.
proc pins_without_access {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set attempt 1
while {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
  set pins [pins_without_access]
  puts "eco: detailed route attempt $attempt stopped ($message), [llength $pins] pins without access point"
  if {$attempt == 4 || [llength $pins] == 0} {
    error "eco: detailed route failed: $message"
  }
  foreach iterm $pins {
    puts "eco: freeing [[$iterm getNet] getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  incr attempt
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas

save_stage 7_eco
