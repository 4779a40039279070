source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
# A round of the ECO reads a routed stage (ECO_SOURCE, 7_route unless set) with its own
# extraction, reports/<stage>.spef, and saves <ECO_NAME>_repair (ECO_NAME 7_eco unless
# set). The second round (ECO_SOURCE=7_eco, ECO_NAME=7_eco2) reads the first round's
# routed and extracted result, so that the wires the first round's new nets were given
# are seen by a repair at last.
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_route"}]
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "7_eco"}]
puts "eco: round $eco from $source"
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# The layers' resistance and capacitance are set for the repair's estimates, though timing
# uses the extracted parasitics. On run P19 the resizer nevertheless warned EST-0027 (no
# estimated parasitics, using wire load models, of which the platform has none) at each
# repair, so by its own words the nets that it made had no wire parasitics; see
# the global-route round below.
set_estimate_rc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set block [ord::get_db_block]

# TIMING ECO ON THE ROUTED DATABASE
# Parasitics are those that flow/extract.tcl extracted from the routed wires, in a
# session of its own, since extraction drops the router's patches. Setup is repaired
# by sizing and buffering (sizing alone left run P13 at -10.5 ps on five endpoints),
# hold by buffers. Cells that
# repair adds or resizes are placed incrementally, every other cell stays locked, and
# only the nets whose pins changed are routed again.
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/$source.spef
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

# SIZING-ONLY ROUNDS (ECO_SIZE_ONLY=1, the second round and later)
# Run P20 read why a round's repair, judged on the extracted wires, came out
# better than the route that followed it (+15.75 ps estimated, -58.96 ps extracted):
# a pin swap moved net _051174_ from _189333_/B2 to B1, and the extracted network has
# no node for B1, so the repair timed that pin with no wire; the extraction after the
# route gave it its wire back. A buffer that repair adds, or removes, leaves pins in
# the same state, and the nets that it makes have no wire at all (EST-0027). Sizing
# and threshold voltage swaps keep every pin on its net under the same name, so
# their effect is timed on the extracted wires. In these rounds slew and capacitance
# are mended by sizing drivers up (below), and setup by sizing alone.
set size_only [expr {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY)}]

# Driver sizing against slew: every pin that misses 80% of its slew limit (the 20%
# margin that repair_design takes), or its capacitance limit, names its net's driver;
# each such driver is tried in the larger sizes of its own function and threshold
# voltage, or SLVT, smallest first, and keeps the first one under which every pin of
# its net meets the margin and its output's setup slack is no worse (or not negative).
# Otherwise it keeps the candidate with the least slew that costs no setup, or its
# own size.
proc slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line all pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
proc size_drivers_for_slew {limit} {
  set_max_transition $limit [current_design]
  set violators [slew_violators]
  puts "eco: [llength $violators] pins over [expr {$limit}] ps of slew or over their capacitance limit"
  set drivers {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [list $driver $net]
  }
  set resized 0
  set kept 0
  set unsized {}
  dict for {inst_name pair} $drivers {
    lassign $pair driver net
    set inst [get_cells $inst_name]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master all function size fast vt]} continue
    if {[regexp {^(DFF|SDF)} $function]} {
      lappend unsized [list $inst_name $driver $net]
      continue
    }
    if {[regexp {^(ICG|DHL|DLL|fake)} $function]} continue
    # Each cell is in the slow and the fast corner's library: the first serves
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set candidates {}
    set seen {}
    foreach lib_cell [get_lib_cells -quiet "*/${function}x*_ASAP7_75t_*"] {
      set cell_name [get_name $lib_cell]
      if {![regexp "^${function}x(\\d+)f?_ASAP7_75t_(R|L|SL)\$" $cell_name all csize cvt]} continue
      if {$cvt ne $vt && $cvt ne "SL"} continue
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      set carea [get_property $lib_cell area]
      if {$carea <= $area} continue
      lappend candidates [list $cell_name $carea]
    }
    if {[llength $candidates] == 0} {
      lappend unsized [list $inst_name $driver $net]
      continue
    }
    set candidates [lsort -real -index 1 $candidates]
    set slew0 [net_slew $net]
    set slack0 [get_property $driver slack_max]
    set floor [expr {min($slack0, 0.0)}]
    set best $master
    set best_slew $slew0
    set chosen ""
    foreach candidate $candidates {
      set cell_name [lindex $candidate 0]
      replace_cell $inst $cell_name
      set slew [net_slew $net]
      set slack [get_property $driver slack_max]
      if {$slack >= $floor && $slew <= $limit} {
        set chosen $cell_name
        break
      }
      if {$slack >= $floor && $slew < $best_slew} {
        set best $cell_name
        set best_slew $slew
      }
    }
    if {$chosen eq ""} { set chosen $best }
    if {$chosen ne [get_property $inst ref_name]} { replace_cell $inst $chosen }
    if {$chosen ne $master} {
      incr resized
      puts "eco: $inst_name $master -> $chosen, slew [format %.1f $slew0] -> [format %.1f [net_slew $net]] ps"
    } else {
      incr kept
    }
  }
  puts "eco: [dict size $drivers] drivers of slew or capacitance misses: $resized sized up, $kept left as they were, [llength $unsized] flops or gates of the largest size"
  # ECO_DRIVER_BUFFERS=1 (off; tried as a fourth round on run P22 and dropped: its 68
  # buffers sped up the write data nets into the completion SRAMs, whose wire had been
  # their hold margin, and hold read -2.00 ps; runs/p20_eco_rounds.rst): a flop, or a gate that has no larger size,
  # gets a BUFx6f beside it that drives its whole net, if its output has the 20 ps of
  # setup slack that the buffer costs. The net keeps its wire to the loads, and the
  # new net between driver and buffer is a few sites long, so the buffer's effect does
  # not rest on a wire estimate; its timing here does (the extracted network of the
  # net has no node for the buffer's pin), so the extraction after the route judges it.
  if {[info exists ::env(ECO_DRIVER_BUFFERS)] && $::env(ECO_DRIVER_BUFFERS)} {
    set buffered 0
    foreach entry $unsized {
      lassign $entry inst_name driver net
      set slack [get_property $driver slack_max]
      if {$slack < 20} {
        puts "eco: $inst_name left unbuffered, its output has [format %.1f $slack] ps of setup slack"
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells $inst_name]]
      set box [$inst getBBox]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set x [expr {double([$box xMax]) / $dbu}]
      set y [expr {double([$box yMin]) / $dbu}]
      set net_name [get_full_name $net]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net $net_name -location [list $x $y] \
        -buffer_name eco_slew_buf_$buffered -net_name eco_slew_net_$buffered
      incr buffered
      puts "eco: $inst_name buffered beside ($x, $y) on $net_name (setup slack [format %.1f $slack] ps)"
    }
    puts "eco: $buffered drivers buffered"
  }
  # Back to the Liberty's own limit (320 ps on every cell of the platform)
  set_max_transition 320 [current_design]
}

# LISTED DRIVER BUFFERS (ECO_DRIVER_LIST, a file; no other repair)
# Each line names a driver instance, its present master and a buffer cell, with the
# reason after a '#': the buffer is put beside the driver and drives the driver's whole
# net. Load pins after the buffer cell make it a split instead: the buffer stands at
# their centre and drives only them. It is for a pin that sign-off finds over its capacitance limit where the flow's
# extraction reads it just under, and whose driver has no larger size (run P21:
# _190842_/Y, an AOI21x1). The stage fails if a listed instance is missing or has
# another master, so that a list cannot act on a changed netlist.
set driver_list [expr {[info exists ::env(ECO_DRIVER_LIST)] ? $::env(ECO_DRIVER_LIST) : ""}]
if {$driver_list ne ""} {
  set file [open $driver_list]
  set entries [split [read $file] "\n"]
  close $file
  set listed 0
  foreach entry $entries {
    set entry [string trim [lindex [split $entry "#"] 0]]
    if {$entry eq ""} continue
    if {[llength $entry] < 3} { error "eco: $driver_list: '$entry' is not: instance master buffer \[load pins\]" }
    set load_names [lrange $entry 3 end]
    lassign $entry inst_name master buffer
    set cell [get_cells -quiet $inst_name]
    if {[llength $cell] != 1} { error "eco: $driver_list names $inst_name, which is not in the netlist" }
    if {[get_property $cell ref_name] ne $master} {
      error "eco: $inst_name is a [get_property $cell ref_name], not the listed $master"
    }
    set driver [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $driver] != 1} { error "eco: $inst_name has [llength $driver] outputs" }
    set net [get_nets -of_objects $driver]
    set slack [get_property $driver slack_max]
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {double([$box xMax]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    report_net -digits 3 [get_full_name $net]
    if {[llength $load_names] == 0} {
      insert_buffer -buffer_cell $buffer -net [get_full_name $net] -location [list $x $y] \
        -buffer_name eco_listed_buf_$listed -net_name eco_listed_net_$listed
      puts "eco: $inst_name ($master) buffered by $buffer beside ($x, $y), setup slack before [format %.1f $slack] ps"
    } else {
      # A split: the buffer drives the listed loads of the net from their centre, and
      # the driver keeps the others. It is for a slew miss at the far end of a long net
      # whose driver has no larger size (run P26: line_data[48], an OA21x2 with 33.8 fF
      # of wire, and the scan enable net net6523 of a BUFx24). Tried once, in this stage
      # only, on run P26's trim database with those two nets: the session's own report
      # then read setup -1,016.16 ps, where the saved database read with the trim
      # ECO's parasitics (new nets without wire) reads +14.17 ps in every path group.
      # That reading is not explained, and no split has been routed yet.
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load_name $load_names {
        set load [get_pins -quiet $load_name]
        if {[llength $load] != 1} { error "eco: $driver_list names load $load_name, which is not a pin" }
        if {[get_full_name [get_nets -of_objects $load]] ne [get_full_name $net]} {
          error "eco: load $load_name is not on the net of $inst_name"
        }
        set load_box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
        set sum_x [expr {$sum_x + ([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]
        lappend loads $load
      }
      set x [expr {$sum_x / [llength $loads]}]
      set y [expr {$sum_y / [llength $loads]}]
      insert_buffer -buffer_cell $buffer -net [get_full_name $net] -load_pins $loads -location [list $x $y] \
        -buffer_name eco_listed_buf_$listed -net_name eco_listed_net_$listed
      puts "eco: $inst_name ($master) keeps all but [llength $loads] loads, which $buffer drives from ($x, $y), setup slack before [format %.1f $slack] ps"
    }
    incr listed
  }
  if {$listed == 0} { error "eco: $driver_list lists no driver" }
  report_worst_slack -max
  report_worst_slack -min
} else {
# Slew and capacitance first, on the extracted wires: nets that the router took around
# the macros carry far more wire than placement saw (run P10: 2.0 ns of slew and 70 fF).
# The margins are 20%, since new buffers' nets are estimated on global routes
if {$size_only} {
  size_drivers_for_slew 256
} else {
  repair_design -slew_margin 20 -cap_margin 20
}
# Passes are capped, since a path that repair cannot mend would take every pass. The
# margin covers the change of the parasitics under the full route below: with 5 ps,
# setup read +5.5 ps before that route and -4.9 ps after it (run P15).
if {$size_only} {
  repair_timing -setup -setup_margin 15 -skip_gate_cloning -skip_pin_swap -skip_buffering \
    -skip_buffer_removal -repair_tns 100 -max_passes 10
} else {
  repair_timing -setup -setup_margin 15 -skip_gate_cloning -repair_tns 100 -max_passes 10
}
# Hold buffers must not cost setup. Run P15's first ECO put a 130 ps hold buffer on the
# eg_ready input, whose hold slack at FF was +1.6 ps (inside the margin) and setup slack
# +34.4 ps, and took fclk setup to -105.2 ps. Repair did the same without
# -allow_setup_violations, so every new hold buffer on a path that now fails setup is
# taken out again. The margin is small because the stage times extracted wires, not an
# estimate: at 25 ps, 21,665 endpoints of run P13 fell inside it.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells HB*]
set costly {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || ![string match HB* [[$inst getMaster] getName]]} continue
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [get_property $output slack_max]
  if {$setup < 0} {
    puts "eco: hold buffer $name fails setup by $setup ps (hold [get_property $output slack_min] ps), removed"
    lappend costly [get_cells $name]
  }
}
if {[llength $costly] > 0} {
  remove_buffers {*}$costly
}
puts "eco: [llength $costly] hold buffers removed"
report_worst_slack -max
report_worst_slack -min
}
# SECOND ROUND ON THE NEW NETS' GLOBAL ROUTES (ECO_GRT_ROUNDS=2; 1 unless set)
# The first round sizes new buffers for straight wires, but the incremental global route
# can send their nets round the crowded bank area: on run P19 ten new nets took guides of
# three to five times their pins' span and the route read -157.1 ps. A second round
# repairs slew, capacitance and setup on the global routes' parasitics (written as SPEF
# and read back, as the global route stage does), with every net as globally routed,
# and routes the nets that it changes globally again.
# Not yet usable: on run P19 the global routes' parasitics gave the detoured nets the
# slew that extraction later read (670 ps against 761 at the worst), but setup on them
# read +117.5 ps against -56.0 extracted, and repair_design stopped with RSZ-0074 on an
# untouched net (net6453, "found route to 1 pins, expected 6"), whose global route is
# not held connected in this session. Why the first round needs it: with the extracted
# parasitics read, the resizer has no estimate for the nets that it makes (EST-0027, and
# the platform's Liberty has no wire load), so it sizes new buffers for no wire at all.
set grt_rounds [expr {[info exists ::env(ECO_GRT_ROUNDS)] ? $::env(ECO_GRT_ROUNDS) : 1}]
for {set grt_round 1} {$grt_round <= $grt_rounds} {incr grt_round} {
if {$grt_round > 1} {
  global_route -start_incremental
  estimate_parasitics -global_routing -spef_file $build/7_eco_grt$grt_round.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_eco_grt${grt_round}_${corner}.spef
  }
  puts "eco: global-route round $grt_round: before"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 15 -skip_gate_cloning -repair_tns 100 -max_passes 10
  puts "eco: global-route round $grt_round: after"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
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
# Added and resized cells keep one free site on either side: the router found no access
# point on scan enable pins of untouched flops that a new cell abutted (DRT-1231, runs
# P10 and P13)
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend padded [sta::find_instance $name]
  }
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the pins of added, resized or moved cells lose their wires and are routed again
# globally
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
puts "eco: [dict size $nets] nets with changed pins"
global_route -end_incremental
}

# The changed nets are listed for reading the router's violations against them
# (scripts/drc_summary.py)
set file [open $build/reports/[string range $eco 2 end]_changed_nets.txt w]
puts $file [join [lsort [dict keys $nets]] "\n"]
close $file

# ECO_ROUTE=incremental (the default) routes only the nets whose pins changed, around
# every other wire. With each attempt in a session of its own (flow/eco_route.tcl) it
# reached 0 violations on run P19 (one DRT-1231 restart), but the incremental global route
# had given the first round's new buffers in the completion bank area nets of three to
# five times their pins' span, and setup fell from -56.0 ps on the route to -157.1 ps. The
# second round (run P20, from run P19's first) took that to -58.96 ps with its own
# incremental route, so both rounds route incrementally (runs/p17_incremental_eco.rst).
# ECO_ROUTE=full: every signal net loses its wires and keeps its global route as the
# guide, so the detailed route starts afresh as the route stage's did. This was the
# stage's form on runs P14 to P16 (release 1.1), after run P13's route around the
# untouched wires stuck at 2,514 violations; each full route drew new detours.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$route_mode eq "full"} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  puts "eco: full route, $freed nets to route again"
} elseif {$route_mode ne "incremental"} {
  error "eco: ECO_ROUTE is $route_mode, not incremental or full"
} else {
  puts "eco: incremental route of [dict size $nets] nets"
}

# ECO_FREE_NETS: nets that lose their wires before the route, for pins on which the
# router is known to stop with DRT-1231. On run P17 the router, given the routed
# database without any change, stopped on the scan enable pin of an untouched flop
# (flow/eco_probe.tcl), and a detailed route run again in the same session after such
# a stop began with the stopped attempt's violations still counted (11,643 at 10% of
# its first iteration, runs/p17_incremental_eco.rst), so such a net is freed before
# the first attempt instead.
if {[info exists ::env(ECO_FREE_NETS)]} {
  foreach name $::env(ECO_FREE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "eco: ECO_FREE_NETS names $name, which is no signal net" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: $name freed before the route"
  }
}

# The detailed route runs in sessions of its own (flow/eco_route.tcl, scripts/eco_route.sh),
# each from a saved database: a detailed route run again in the session of a stopped
# attempt began with that attempt's violations still counted (run P17)
save_stage ${eco}_repair
