source $::env(FLOW_DIR)/setup.tcl

# NETLIST
read_physical_views
read_verilog $::env(NETLIST)
link_design pcie_rxtl
read_sdc $::env(FLOW_SDC)

# SCAN FLOPS
# Swapped before sizing, so the outline counts the scan flops' area
source $::env(FLOW_DIR)/scan_swap.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.54
set aspect 1.5
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sized_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set sized_width [expr {round($sized_height * $aspect / $site_width) * $site_width}]
puts [format "outline: cells %.1f um2, macros %.1f um2, sized at %.0f%% and %.1f:1 to a core of %.3f x %.3f um" \
  $cell_area $macro_area [expr {$utilization * 100}] $aspect $sized_width $sized_height]
# The outline was fixed at the RTL freeze, as sized then (commit 3e0a772): later RTL
# changes keep it. Sized anew from the RTL of 6f2e789, the core came out 317.520 x
# 211.680 um and the die 69,517 um2, over the specification's outline (run P26).
# CORE_WIDTH and CORE_HEIGHT override it for a trial only.
set core_width 315.900
set core_height 210.600
if {[info exists ::env(CORE_WIDTH)]} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
puts [format "outline: core %.3f x %.3f um, cells and macros %.1f%% of it" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACRO GEOMETRY
# Widths are rounded up to the site grid and heights to the M4 track pitch, so
# flush neighbours stay on grid without overlapping
proc on_sites {length} {
  return [expr {ceil($length / 0.054 - 1e-6) * 0.054}]
}
proc on_tracks {length} {
  return [expr {ceil($length / 0.048 - 1e-6) * 0.048}]
}
set ram_width [on_sites 16.72]
set ram_height [on_tracks 84.0]
set rf128_width [on_sites 8.36]
set rf128_height [on_tracks 33.6]
set rf64_width [on_sites 8.36]
set rf64_height [on_tracks 28.0]
set bank_channel [on_sites 15.0]
set rf_channel [on_sites 14.0]
set east_strip 20.0
set bank_width [expr {2 * $ram_width + $bank_channel}]
set rf_pair_width [expr {2 * $rf128_width + $rf_channel}]

# Core coordinates from here on
set x0 $margin
set y0 $margin
set top [expr {floor(($y0 + $core_height) / 0.048 + 1e-6) * 0.048}]
set right [expr {$x0 + $core_width}]

# The keep-out gap takes what the outline leaves after the banks and the east strip
set keepout_gap [expr {$core_width - $rf_pair_width - 4 * $bank_width - $rf64_width - $east_strip}]
if {$keepout_gap < 14.0} {
  error "outline too narrow: keep-out gap of $keepout_gap um"
}
if {$keepout_gap > 24.0} {
  set keepout_gap 24.0
}
set keepout_gap [on_sites $keepout_gap]
set bank_x(0) [expr {$x0 + $rf_pair_width}]
set bank_x(1) [expr {$bank_x(0) + $bank_width}]
set bank_x(2) [expr {$bank_x(1) + $bank_width + $keepout_gap}]
set bank_x(3) [expr {$bank_x(2) + $bank_width}]
set egress_x [expr {$bank_x(3) + $bank_width}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matched [llength $found] instances"
  }
  return [lindex $found 0]
}

# Macro origins go on the M4 track pitch in y, so their M4 pins sit on tracks,
# and on the site grid in x
proc place_on_grid {name x y orientation} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# A pair faces its pins into a channel: MY on the left, R0 on the right
proc place_pair {left_pattern right_pattern x y width channel} {
  place_on_grid [find_macro $left_pattern] $x $y MY
  place_on_grid [find_macro $right_pattern] [expr {$x + $width + $channel}] $y R0
}

# COMPLETION BANKS, NORTH ROW
for {set bank 0} {$bank < 4} {incr bank} {
  place_pair u_cpl_buffer*u_bank${bank}_lo* u_cpl_buffer*u_bank${bank}_hi* \
    $bank_x($bank) [expr {$top - $ram_height}] $ram_width $bank_channel
}

# POSTED BANKS, SOUTH ROW UNDER COMPLETION BANKS 0 AND 1
for {set bank 0} {$bank < 2} {incr bank} {
  place_pair u_posted_buffer*u_bank${bank}_lo* u_posted_buffer*u_bank${bank}_hi* \
    $bank_x($bank) $y0 $ram_width $bank_channel
}

# TAG TABLE AND HEADER QUEUES, WEST COLUMN
place_pair u_tag_table*u_rf_even* u_tag_table*u_rf_odd* $x0 [expr {$top - $rf128_height}] $rf128_width $rf_channel
place_pair u_header_queue*u_posted_lo* u_header_queue*u_posted_hi* $x0 $y0 $rf128_width $rf_channel
place_pair u_header_queue*u_nonposted_lo* u_header_queue*u_nonposted_hi* $x0 [expr {$y0 + $rf128_height}] $rf128_width $rf_channel

# EGRESS REGISTER FILES, EAST, PINS FACING THE EAST STRIP
set egress_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeregfile_64x64" && [string match u_egress_fifo* [$inst getName]]} {
    lappend egress_macros [$inst getName]
  }
}
if {[llength $egress_macros] != 4} {
  error "expected 4 egress register files, found [llength $egress_macros]"
}
set index 0
foreach name [lsort -dictionary $egress_macros] {
  incr index
  place_on_grid $name $egress_x [expr {$top - $index * $rf64_height}] MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUT FOR THE MONITOR
# No cells, and M1 to M4 blocked, 6 um below the north edge in the gap between banks 1 and 2
set keepout_size 12.0
set keepout_x [expr {$bank_x(1) + $bank_width + ($keepout_gap - $keepout_size) / 2.0}]
set keepout_y [expr {$top - 6.0 - $keepout_size}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# ROUTING CHANNEL BETWEEN THE MACRO ROWS
# Under 14 um the rows get no taps, so the gap carries routing only
set row_gap [expr {$core_height - 2 * $ram_height}]
if {$row_gap < 14.0} {
  create_blockage -region [list $bank_x(0) [expr {$y0 + $ram_height}] [expr {$bank_x(1) + $bank_width}] [expr {$top - $ram_height}]]
}

# ROWS AND TAPS
# The tap cell also serves as end cap, so every row piece has a tap at each end
set halo 0.5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 5.0

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_property $port name]
    }
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

set west_low [expr {$y0 + 2 * $rf128_height + 2.0}]
set west_high [expr {$top - $rf128_height - 2.0}]
set_io_pin_constraint -pin_names [port_names {lclk lrst_n rx_* rq_* fc_*}] -region left:[span $west_low $west_high]

set east_low [expr {$top - 4 * $rf64_height}]
set_io_pin_constraint -pin_names [port_names {fclk frst_n eg_*}] -region right:[span $east_low $top]

set south_low [expr {$bank_x(1) + $bank_width + 2.0}]
set south_high [expr {$egress_x - 2.0}]
set_io_pin_constraint -pin_names [port_names {pclk prst_n sclk test_mode scan_en scan_in* scan_out* apb_*}] -region bottom:[span $south_low $south_high]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
