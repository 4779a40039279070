# Utilization of the final layout against the outline fixed at RTL freeze.
# The outline (commit 3e0a772, 54% starting utilization at 3:2 from the synthesized
# netlist with scan flops plus the macros) must stand unchanged; the report gives the
# share of the core that cells and macros take after scan, clock trees and repair.
# Fails on another outline, on a database without cells or macros, or on cells outside
# the core.
set frozen_core_um {315.900 210.600}
set frozen_die_um {320.220 214.920}
set starting_utilization 54.0

if {![info exists ::env(ODB)]} {
    puts "report_utilization: FAIL: set ODB to the final database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failed 0
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size [list [um [$die dx]] [um [$die dy]]]
set core_size [list [um [$core dx]] [um [$core dy]]]
foreach {what measured frozen} [list die $die_size $frozen_die_um core $core_size $frozen_core_um] {
    set same [expr {abs([lindex $measured 0] - [lindex $frozen 0]) < 0.001 &&
                    abs([lindex $measured 1] - [lindex $frozen 1]) < 0.001}]
    puts [format "utilization: %-4s %.3f x %.3f um, frozen %.3f x %.3f um  %s" $what \
        {*}$measured {*}$frozen [expr {$same ? "PASS" : "FAIL"}]]
    if {!$same} { set failed 1 }
}

# AREAS
# Taps, fillers and decaps fill rows; they are counted apart from the logic.
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {!$cells || !$macros} {
    puts "report_utilization: FAIL: the database holds $cells cells and $macros macros"
    exit 1
}
if {$outside} {
    puts "utilization: $outside instances lie outside the core  FAIL"
    set failed 1
}
set core_area [expr {[lindex $core_size 0] * [lindex $core_size 1]}]
set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %d cells %.1f um2, %d macros %.1f um2, core %.1f um2" $cells $cell_area $macros $macro_area $core_area]
puts [format "utilization: %.1f%% of the core (%.1f%% at freeze), %.1f%% with taps and fill" $share $starting_utilization \
    [expr {100.0 * ($cell_area + $macro_area + $fill_area) / $core_area}]]
puts [expr {$failed ? "report_utilization: FAIL" : "report_utilization: PASS"}]
exit $failed
