source $::env(FLOW_DIR)/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS OF A ROUTED STAGE
# OpenRCX with the platform's rules (one set of values for every corner). Extraction
# drops the router's patches from the database in memory, so this session saves no
# database: the stage's own database stays as the router left it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/$stage.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
