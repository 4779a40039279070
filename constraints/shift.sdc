# CLOCKS
# In shift mode sclk clocks all three domains through their root muxes.
create_clock -name sclk -period 10000 [get_ports sclk]

set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode selects sclk at every root mux and holds every chain in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS ON SCLK
set scan [at_mean_arrival sclk]
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS AND RESETS
# The tester holds the functional inputs and the raw resets still and ignores the functional
# outputs while the chains shift. They are bounded like asynchronous ports by one sclk period,
# with no hold check. In test mode a raw reset passes its synchronizer and reaches the domain
# reset registers directly.
set functional_inputs [get_ports -filter "direction == input" {rx_* rq_* eg_* apb_* lrst_n frst_n prst_n}]
set functional_outputs [get_ports -filter "direction == output" {rx_* rq_* fc_* eg_* apb_*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
