source $::env(FLOW_DIR)/setup.tcl
load_stage 4_repair
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels

# REJOIN THE MACROS
# Each macro clock pin joins the input net of the leaf buffer nearest to it that
# drives registers of its own tree
proc tree_nets_below {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # Clock gates are not followed: a macro must hang on the free-running tree
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend found [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc leaf_buffers {nets} {
  set leaves {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && [string match *DFF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_register 1
      }
      if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves_of_root [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst iterm root_name
  if {![dict exists $leaves_of_root $root_name]} {
    set root [$block findNet $root_name]
    dict set leaves_of_root $root_name [leaf_buffers [tree_nets_below $root]]
  }
  set leaves [dict get $leaves_of_root $root_name]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    set target [$block findNet $root_name]
  } else {
    set target [[$best findITerm A] getNet]
  }
  $iterm connect $target
  puts [format "%s/%s joins %s (%.1f um from its leaf buffer)" [$inst getName] [[$iterm getMTerm] getName] \
    [$target getName] [expr {$best_distance / double($dbu)}]]
}

# CONSTRAINTS WITH THE TREE BUILT
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_estimate_rc
estimate_parasitics -placement

# REPAIR
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 0.015 -max_buffer_percent 12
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
