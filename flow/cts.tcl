source $::env(FLOW_DIR)/setup.tcl
load_stage 4_repair
set_thread_count $::env(THREADS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/channels.tcl
set channels [macro_channels]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# ROOT MUXES AT THE SINK CENTROIDS
# Each domain's root mux moves to the centroid of its registers, so the tree below
# it is balanced and the trunk from the pin is one wire
foreach {clock mux} {lclk u_lclk_mux.u_mux fclk u_fclk_mux.u_mux pclk u_pclk_mux.u_mux} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set location [$inst getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
    incr count
  }
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  set inst [$block findInst $mux]
  if {$inst == "NULL"} {
    error "root mux $mux not found"
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  puts [format "root mux %s at %.1f %.1f um for %d registers" $mux \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

# CLOCK PORT TRUNKS
# Each clock port drives its root mux in the middle of the core through a chain of
# strong buffers, one beside the pin and one every 60 um or so, since the port's
# driver cannot drive that wire alone.
set core [$block getCoreArea]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach {port mux} {lclk u_lclk_mux.u_mux fclk u_fclk_mux.u_mux pclk u_pclk_mux.u_mux} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set pin_y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  set length [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]
  set count [expr {max(1, int(ceil($length / (60.0 * $dbu))))}]
  [$block findInst $mux] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  set mux_pin [[$block findInst $mux] findITerm A1]
  set net [$mux_pin getNet]
  $mux_pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [odb::dbInst_create $block $trunk_master "${port}_trunk_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${port}_trunk_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($pin_x + $fraction * ($mux_x - $pin_x))}] \
      [expr {round($pin_y + $fraction * ($mux_y - $pin_y))}]
    $buffer setPlacementStatus PLACED
  }
  $mux_pin connect $net
  puts [format "clock port %s: %d trunk buffers over %.0f um to %s" $port $count [expr {$length / double($dbu)}] $mux]
}

# CLOCK GATE CLONES
# A gate that drives hundreds of registers from one place needs a deep tree of its own,
# which the free-running branches must then wait for. Each large gate is split into
# clones by recursive bisection of its registers, and each clone sits at the centre of
# its group, so it drives a small local cluster at the level of a leaf buffer.
set gate_group_size 24
proc split_in_two {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups hold at most size registers within a half perimeter of max_span, and never
# reach across a macro: the points are first parted by macro channel (run P9: a gate
# clone and a leaf buffer that served two channels had their nets detour around the
# macro between them)
proc bisect_by_channel {points size} {
  global channels
  set parts {}
  foreach point $points {
    dict lappend parts [channel_of $channels [lindex $point 1] [lindex $point 2]] $point
  }
  set groups {}
  foreach part [lsort -integer [dict keys $parts]] {
    set groups [concat $groups [bisect [dict get $parts $part] $size]]
  }
  return $groups
}

proc bisect {points size} {
  global dbu
  set max_span [expr {25 * $dbu}]
  if {[llength $points] <= $size && ([llength $points] < 4 || [span $points] <= $max_span)} {
    return [list $points]
  }
  lassign [split_in_two $points] low high
  return [concat [bisect $low $size] [bisect $high $size]]
}

set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set location [[$iterm getInst] getLocation]
      lappend points [list $iterm [lindex $location 0] [lindex $location 1]]
    }
  }
  set groups [bisect_by_channel $points $gate_group_size]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set clone $gate
      $clone swapMaster $gate_master
      set net $gated
    } else {
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock gate clones: $clones"

# SCAN ENABLE OF THE GATE CLONES
# Every clone's test enable (SE) hangs on the scan enable net with the flops' SE pins, and
# the later routes drew the branches that reach the clones long: after run P15's ECO, 57
# clones of the slot map gate missed the 320 ps slew limit, set by 43 fF of wire on one
# net. So the clones of each gate are parted into groups by channel and by bisection, at
# most se_group_size clones within se_group_span of half perimeter, and each group gets a
# buffer of its own at its centre, driven from the scan enable net. The net that reaches
# a group's clones then stays in their patch of the core. repair_design below buffers the
# scan enable net above these buffers.
set se_group_size 8
set se_group_span 60
set se_master [$db findMaster BUFx4_ASAP7_75t_R]
proc bisect_span {points size span} {
  if {[llength $points] <= $size && ([llength $points] < 2 || [span $points] <= $span)} {
    return [list $points]
  }
  lassign [split_in_two $points] low high
  return [concat [bisect_span $low $size $span] [bisect_span $high $size $span]]
}
set se_by_net {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set se [$gate findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL"} { error "clock gate [$gate getName] has no scan enable net" }
  set location [$gate getLocation]
  dict lappend se_by_net [$net getName] [list $se [lindex $location 0] [lindex $location 1]]
}
set se_buffers 0
dict for {name points} $se_by_net {
  set net [$block findNet $name]
  if {[$net isSpecial] || [llength $points] < 2} continue
  set parts {}
  foreach point $points {
    dict lappend parts [channel_of $channels [lindex $point 1] [lindex $point 2]] $point
  }
  foreach part [lsort -integer [dict keys $parts]] {
    foreach group [bisect_span [dict get $parts $part] $se_group_size [expr {$se_group_span * $dbu}]] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      set buffer [odb::dbInst_create $block $se_master "gate_se_buffer_$se_buffers"]
      set out [odb::dbNet_create $block "gate_se_net_$se_buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $out
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr se_buffers
    }
  }
}
global_connect
puts "gate scan enable buffers: $se_buffers"

# The enables now fan out to every clone, so they are buffered before the tree is built
estimate_parasitics -placement
repair_design
detailed_placement

# MACRO CLOCK PINS
# Cut off before the tree is built and joined one level above the leaves afterwards,
# so each macro is clocked ahead of its neighbouring flops and the 50 ps hold at
# its inputs needs no buffers
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend macro_clock_pins [list $inst $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "macro clock pins cut off: [llength $macro_clock_pins]"

# CLOCK TREES
# Each domain gets a tree of our own in fixed levels: upper buffers from the root mux,
# branch buffers, bottom buffers, leaf drivers (leaf buffers and clock gate clones) and
# the registers. Every register is therefore the same number of stages below the mux,
# and the counts at each level are kept even by median splits, so the tree has no delay
# buffers. A channel gets branches of its own. Its bottom buffers stand inside it, and
# their branch buffers stand just outside its mouth, so the only nets that enter a
# channel are those of its own branches (run P10: gate clones 75 um deep in the bank
# channels hung below buffers outside the row and came 70 ps after the median).
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set tree_master [$db findMaster BUFx24_ASAP7_75t_SL]
set bottom_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_group_size 24
set bottom_fanout 12
set branch_fanout 4
set upper_fanout 4

proc bisect_count {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  lassign [split_in_two $points] low high
  return [concat [bisect_count $low $size] [bisect_count $high $size]]
}

# A buffer over the children points {iterm x y}, at x y when given, else at their centre
proc tree_buffer {name master children {location {}}} {
  global block channels
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach child $children {
    [lindex $child 0] disconnect
    [lindex $child 0] connect $net
  }
  if {[llength $location]} {
    lassign $location x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    lassign [place_at_centre $buffer $children] - x y
  }
  return [list [$buffer findITerm A] $x $y]
}

# A buffer whose children lie in different channels, or in a channel and the open core,
# goes out of the macro row through the mouth, so that its wires reach each child
# through that child's channel mouth
proc place_at_centre {inst points} {
  global channels
  set sum_x 0
  set sum_y 0
  set parts {}
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
    dict set parts [channel_of $channels [lindex $point 1] [lindex $point 2]] 1
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  if {[dict size $parts] > 1} {
    lassign [out_of_rows $channels $x $y] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $x $y]
}

# Upper levels over the branch buffers. The depth follows from the count at the top, so
# every branch buffer hangs the same number of levels below the mux. Each level splits
# its points by medians into four parts, or two where two reach the fanout.
proc build_upper {domain depth points} {
  global tree_master upper_fanout node_count
  dict incr node_count $domain
  set name "clktree_${domain}_${depth}_[dict get $node_count $domain]"
  if {$depth == 0} {
    set children $points
  } else {
    set reach [expr {$upper_fanout * 4 ** ($depth - 1)}]
    set parts [split_in_two $points]
    if {[llength $points] > 2 * $reach} {
      set parts [concat {*}[lmap half $parts {split_in_two $half}]]
    }
    set children {}
    foreach part $parts {
      if {[llength $part]} {
        lappend children [build_upper $domain [expr {$depth - 1}] $part]
      }
    }
  }
  return [tree_buffer $name $tree_master $children]
}

set node_count {}
set bottom_nodes {}
set driver_domain {}
set domain_of_root {}
foreach {domain mux} {lclk u_lclk_mux.u_mux fclk u_fclk_mux.u_mux pclk u_pclk_mux.u_mux} {
  set root [[[$block findInst $mux] findITerm Y] getNet]
  dict set domain_of_root [$root getName] $domain

  # Leaf drivers: clock gate clones as they are, leaf buffers for the free registers
  set drivers {}
  set registers {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set driver_domain [$inst getName] $domain
      lappend drivers [list $iterm $x $y]
    } else {
      lappend registers [list $iterm $x $y]
    }
  }
  set leaves 0
  foreach group [bisect_by_channel $registers $leaf_group_size] {
    set name "clkleaf_${domain}_$leaves"
    set point [tree_buffer $name $leaf_master $group]
    dict set driver_domain $name $domain
    lappend drivers $point
    incr leaves
  }

  # Bottom buffers, each over 12 leaf drivers or fewer of one channel or of the open core
  set parts {}
  foreach point $drivers {
    dict lappend parts [channel_of $channels [lindex $point 1] [lindex $point 2]] $point
  }
  set bottoms 0
  set branches {}
  foreach part [lsort -integer [dict keys $parts]] {
    set part_bottoms {}
    foreach group [bisect_count [dict get $parts $part] $bottom_fanout] {
      set point [tree_buffer "clkbottom_${domain}_$bottoms" $bottom_master $group]
      dict lappend bottom_nodes $domain [[lindex $point 0] getInst]
      lappend part_bottoms $point
      incr bottoms
    }

    # Branch buffers over four bottom buffers or fewer. In a channel they stand on its
    # centre line one micron outside the mouth.
    foreach group [bisect_count $part_bottoms $branch_fanout] {
      set name "clkbranch_${domain}_[llength $branches]"
      if {$part < 0} {
        lappend branches [tree_buffer $name $tree_master $group]
      } else {
        lassign [lindex $channels $part] x0 y0 x1 y1 mouth direction
        set location [list [expr {($x0 + $x1) / 2}] [expr {$mouth + $direction * $dbu}]]
        lappend branches [tree_buffer $name $tree_master $group $location]
      }
    }
  }

  # Upper levels from the branch buffers up to the root mux
  set depth 0
  while {$upper_fanout * 4 ** $depth < [llength $branches]} {
    incr depth
  }
  set top [build_upper $domain $depth $branches]
  [lindex $top 0] connect $root
  puts [format "clock tree %s: %d registers, %d leaf buffers, %d clock gates, %d bottom, %d branch, %d upper buffers" \
    $domain [llength $registers] $leaves [expr {[llength $drivers] - $leaves}] $bottoms [llength $branches] \
    [dict get $node_count $domain]]
}
global_connect
detailed_placement

# REJOIN THE MACROS
# Each macro clock pin gets a buffer of its own beside the pin, driven by the parent of
# the nearest bottom tree buffer. The macro is then clocked one leaf stage ahead of its
# neighbouring registers, and its 25 fF pin loads no bottom buffer.
set macro_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set macro_buffers 0
foreach entry $macro_clock_pins {
  lassign $entry inst iterm root_name
  set domain [dict get $domain_of_root $root_name]
  # The buffer stands outside the macro's edge beside the clock pin, in the pin's
  # channel, and joins the nearest bottom buffer of that channel if it has one
  set box [$inst getBBox]
  lassign [iterm_point $iterm] pin_x pin_y
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set buffer_x [expr {min([$core xMax] - 2 * $dbu, [$box xMax] + $dbu / 2)}]
  } else {
    set buffer_x [expr {max([$core xMin], [$box xMin] - 2 * $dbu)}]
  }
  set pin_channel [channel_of $channels $buffer_x $pin_y]
  set best ""
  set best_distance 0
  foreach same_channel {1 0} {
    foreach node [dict get $bottom_nodes $domain] {
      lassign [$node getLocation] x y
      if {$same_channel && [channel_of $channels $x $y] != $pin_channel} {
        continue
      }
      set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    if {$best != ""} {
      break
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_master "clkmacro_$macro_buffers"]
  set net [odb::dbNet_create $block "clkmacro_${macro_buffers}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "%s/%s joins %s through clkmacro_%d (%.1f um from its bottom buffer)" [$inst getName] \
    [[$iterm getMTerm] getName] [$parent getName] [expr {$macro_buffers - 1}] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE BUILT
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_estimate_rc
estimate_parasitics -placement

# SKEW BALANCE
# The leaf drivers are sized so that each one's registers see the median arrival of
# their domain: late groups get a stronger driver, early ones a weaker. This takes up
# what the buffer levels leave unbalanced, and the clock gates' longer delay.
# A driver whose output slew at SS passes slew_ceiling is sized up and never down, since
# clock pins may see at most 60 ps at TT and the routed leaf nets, on M2 and M3, are
# slower than the estimate (run P10: 61.1 ps at TT on a weakened early group).
set slew_ceiling 55
set ladders {
  {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}
proc clock_arrival {inst pin} {
  set vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

foreach pass {1 2 3} {
  sta::worst_slack_cmd max
  set drivers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkleaf_* [$inst getName]]} {
      set output Y
    } elseif {[string match ICG* $master]} {
      set output GCLK
    } else {
      continue
    }
    set sum 0.0
    set count 0
    set slew 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        incr count
      }
    }
    if {$count && [dict exists $driver_domain [$inst getName]]} {
      dict lappend drivers [dict get $driver_domain [$inst getName]] [list $inst [expr {$sum / $count}] $slew]
    }
  }
  set resized 0
  dict for {domain members} $drivers {
    set means [lsort -real [lmap driver $members {lindex $driver 1}]]
    set median [lindex $means [expr {[llength $means] / 2}]]
    foreach driver $members {
      lassign $driver inst mean slew
      set master [[$inst getMaster] getName]
      foreach ladder $ladders {
        set step [lsearch $ladder $master]
        if {$step < 0} {
          continue
        }
        set slow [expr {$slew > $slew_ceiling}]
        if {($slow || $mean > $median + 6) && $step < [llength $ladder] - 1} {
          $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]]
          incr resized
        } elseif {!$slow && $mean < $median - 6 && $step > 0} {
          $inst swapMaster [$db findMaster [lindex $ladder [expr {$step - 1}]]]
          incr resized
        }
      }
    }
    set slews [lsort -real [lmap driver $members {lindex $driver 2}]]
    puts [format "skew balance pass %d %s: median %.1f ps, spread %.1f to %.1f ps, worst leaf slew %.1f ps" \
      $pass $domain $median [lindex $means 0] [lindex $means end] [lindex $slews end]]
  }
  puts "skew balance pass $pass: $resized drivers resized"
  estimate_parasitics -placement
}

# REPAIR
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
unset_dont_use [get_lib_cells HB*]
# No hold margin on placement estimates: asked for 15 ps, this repair took 11,873
# hold buffers and still left -61 ps (trial N). The ECO stage repairs hold with its
# margin on the extracted layout.
repair_timing -hold -hold_margin 0 -max_buffer_percent 12
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 5_cts
