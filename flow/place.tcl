source $::env(FLOW_DIR)/setup.tcl
load_stage 3_pdn
set_thread_count $::env(THREADS)

# Repair uses buffers and inverters of the kit, never the tiny or scan cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# GLOBAL PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_worst_slack -max -corner slow
report_tns -corner slow
foreach clock {lclk fclk pclk} {
  report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -to [get_clocks $clock]
}
report_design_area
save_stage 4_place
