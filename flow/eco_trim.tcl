source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $build/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Repair needs the wire estimates for the buffers it adds, though timing uses the extracted parasitics
set_estimate_rc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# TRIM ECO ON THE TIMING ECO'S DATABASE
# The timing ECO (flow/eco.tcl) repairs on the route's parasitics and then routes every
# signal net again, which moves each net's parasitics: on run P15 that route took setup
# from the +6.0 ps that its repair reached to -16.3 ps at SS on 4 endpoints, and left 100
# slew misses, most of them on wires that only the new route made (the scan enable net of
# the slot map clock gate clones, and nets of 40 um drawn over 28 fF of detour). This
# stage repairs those on the timing ECO's own extracted wires, with margins that cover
# the change which a new route brings, and routes again.
#
# Only the changed nets were routed again at first, around every other wire (763 nets
# on run P15): the router stopped three times on DRT-1231 and then stayed at 3,402
# violations from its first iteration to its thirtieth, 2,007 of them shorts (145
# against supply shapes on M3 to M6), as the incremental route of run P13 stayed at
# 2,514. So every signal net is routed
# again from its guide, as in the timing ECO, whose full routes ended clean.
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/7_eco.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set before [eco_snapshot]
remove_fillers
global_route -start_incremental
# The slew margin is wider than the timing ECO's 10%, since the new nets are timed on
# estimates until they are routed
repair_design -slew_margin 20 -cap_margin 15
# The full route of the timing ECO moved the worst paths by up to 22 ps, so setup is
# repaired to 25 ps
repair_timing -setup -setup_margin 25 -skip_gate_cloning -repair_tns 100 -max_passes 10
# Hold to the timing ECO's margin; a new hold buffer whose path then fails setup is
# taken out again, as in the timing ECO
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
set_dont_use [get_lib_cells HB*]
set costly {}
foreach inst [eco_changed $before] {
  set name [$inst getName]
  if {[dict exists $before $name] || ![string match HB* [[$inst getMaster] getName]]} continue
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [get_property $output slack_max]
  if {$setup < 0} {
    puts "eco: hold buffer $name fails setup by $setup ps (hold [get_property $output slack_min] ps), removed"
    lappend costly [get_cells $name]
  }
}
# Each buffer is its own argument: given one list, get_cells matches nothing and
# remove_buffers then takes out every buffer of the block
if {[llength $costly] > 0} {
  remove_buffers {*}$costly
}
puts "eco: [llength $costly] hold buffers removed"
puts "eco: after repair, on estimates for the changed nets"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set changed [eco_changed $before]
puts "eco: [llength $changed] cells added or resized"
eco_place $changed
set freed [eco_free_changed_nets $before]
puts "eco: $freed nets with changed pins lose their wires"
global_route -end_incremental

# Every signal net then loses its wires and keeps its global route as the guide
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr freed
  }
}
puts "eco: $freed nets to route again"
eco_detailed_route 7_trim 30

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas

save_stage 7_trim
