# Groups the failing setup paths by start and end register, with bit indexes taken off.
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(STAGE_NAME)
if {$::env(STAGE_NAME) == "5_cts"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc bus_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z0-9]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set key "[bus_name [get_property $path startpoint]] -> [bus_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
  } else {
    dict set groups $key [list $slack 1]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list [lindex $value 0] [lindex $value 1] $key]
}
foreach row [lsort -real -index 0 $rows] {
  puts [format "%9.1f %6d  %s" {*}$row]
}
