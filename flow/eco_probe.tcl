# PROBE OF THE ROUTED DATABASE AS THE ROUTER READS IT BACK
# Diagnostic, not a flow stage: reads the routed stage PROBE_STAGE (7_route unless set),
# takes the fillers out as the ECO does, changes nothing else, and runs the detailed
# router for PROBE_ITERATIONS iterations (1 unless set) over the unchanged wires. Every
# net already has its wires, so the router routes nothing new and its violation count is
# that of the database as read back. The report goes to reports/probe_<stage>_drc.rpt
# for scripts/drc_summary.py. No database is saved.
source $::env(FLOW_DIR)/setup.tcl
set stage [expr {[info exists ::env(PROBE_STAGE)] ? $::env(PROBE_STAGE) : "7_route"}]
set iterations [expr {[info exists ::env(PROBE_ITERATIONS)] ? $::env(PROBE_ITERATIONS) : 1}]
set_thread_count $::env(ROUTE_THREADS)
read_db $build/$stage.odb
set block [ord::get_db_block]
remove_fillers

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "probe: $stage, $unrouted signal nets without wires"

set report $build/reports/probe_${stage}_drc.rpt
file delete -force $report
set log $build/reports/probe_${stage}.log
utl::teeFileBegin $log
detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations
utl::teeFileEnd
set file [open $log]
set counts [regexp -all -inline {Number of violations = (\d+)\.} [read $file]]
close $file
if {[llength $counts] == 0} {
  error "probe: no violation count in $log"
}
puts "probe: violations after each iteration: [join [lmap {all n} $counts {set n}] { }]"
