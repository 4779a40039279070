source $::env(FLOW_DIR)/setup.tcl
load_stage 5_cts
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# GLOBAL ROUTE
# Signals stay on M1 to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD)/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.0
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 0.010 -max_buffer_percent 12
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
save_stage 6_grt

# DETAILED ROUTE
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -save_guide_updates -verbose 1

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose
save_stage 7_route
