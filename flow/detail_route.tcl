source $::env(FLOW_DIR)/setup.tcl
load_stage 6_grt
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
# The layers are those that the global route stage set: M1 to M7, since the guides stop there
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -drc_report_iter_step 5 \
  -save_guide_updates -verbose 1
save_stage 7_droute
