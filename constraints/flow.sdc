# CLOCKS
create_clock -name lclk -period 1000 [get_ports lclk]
create_clock -name fclk -period 833.3 [get_ports fclk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name sclk -period 10000 [get_ports sclk]

set_clock_uncertainty -setup 30 [get_clocks {lclk pclk sclk}]
set_clock_uncertainty -setup 25 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks {lclk fclk pclk sclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The root muxes pass either the functional clocks or sclk, never both at once.
set_clock_groups -logically_exclusive -group {lclk fclk pclk} -group {sclk}

# test_mode is left free, so that both clocks reach every register and the shift paths get
# their hold repair. It changes only while the clocks are stopped, so it is bounded by one
# sclk period with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# The select arcs of the root clock muxes carry no timing, since test_mode is static. Without
# this the flow times test_mode into every clock pin through the clock nets before the tree.
set root_muxes [get_cells {u_lclk_mux.u_mux u_fclk_mux.u_mux u_pclk_mux.u_mux}]
set_disable_timing -from A2 -to Y $root_muxes
set_disable_timing -from B2 -to Y $root_muxes

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# WEST EDGE, LCLK
set west_inputs [get_ports -filter "direction == input" {rx_* rq_*}]
set west_outputs [get_ports -filter "direction == output" {rx_* rq_* fc_*}]
set west [at_mean_arrival lclk]
set_input_delay {*}$west -max 400 $west_inputs
set_input_delay {*}$west -min 0 $west_inputs
set_output_delay {*}$west -max 450 $west_outputs
set_output_delay {*}$west -min 0 $west_outputs

# EAST EDGE, FCLK
set east_inputs [get_ports -filter "direction == input" eg_*]
set east_outputs [get_ports -filter "direction == output" eg_*]
set east [at_mean_arrival fclk]
set_input_delay {*}$east -max 375 $east_inputs
set_input_delay {*}$east -min 0 $east_inputs
set_output_delay {*}$east -max 420 $east_outputs
set_output_delay {*}$east -min 0 $east_outputs

# SOUTH EDGE, APB ON PCLK
set south_inputs [get_ports -filter "direction == input" apb_*]
set south_outputs [get_ports -filter "direction == output" apb_*]
set south [at_mean_arrival pclk]
set_input_delay {*}$south -max 5000 $south_inputs
set_input_delay {*}$south -min 0 $south_inputs
set_output_delay {*}$south -max 5000 $south_outputs
set_output_delay {*}$south -min 0 $south_outputs

# SCAN PORTS ON SCLK
# scan_en is left free and timed like scan_in, so that the clock gates pass both clocks
# and the paths through them get hold repair.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set scan [at_mean_arrival sclk]
set_input_delay {*}$scan -max 2000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 2000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# LCLK AND FCLK CROSSINGS
# Gray pointers and the frst handshake end on two-flop synchronizers, and FIFO words and the
# sop/eop array are held until their pointer has been synchronized. The bound is the shorter of
# the two periods, so every bit of a pointer arrives within one cycle of either clock. Hold is
# meaningless between unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks fclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks lclk]

# LCLK AND PCLK CROSSINGS
# The APB request and acknowledge pass through two-flop synchronizers, and the register data
# beside them is held from request to acknowledge. Bounded by the lclk period for the same reason
# as above, and no hold check between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks lclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# Each raw reset reaches the asynchronous stages of its reset synchronizer and, through the
# test mode bypass, the domain reset registers. Both are bounded by one period of that domain,
# and there is no hold check against an unclocked input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports lrst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports frst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports {lrst_n frst_n prst_n}]
