source $::env(FLOW_DIR)/setup.tcl
# ECO_RESULT: the last timing ECO round's stage (7_eco3 unless set)
set eco_result [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "7_eco3"}]
read_db $build/$eco_result.odb
set block [ord::get_db_block]

# TRIM ECO, SECOND SESSION: the threshold voltage swaps that flow/eco_trim.tcl chose are
# made on the timing ECO's database, with no other tool loaded, so that no wire changes.
# Each line must name an instance of the database with its present master, and a twin
# of that master that differs only in its threshold voltage flavour (RVT, LVT, SLVT);
# the stage fails otherwise, or if any signal net then lacks its wires.
set file [open $build/reports/7_trim_swaps.txt]
set swaps 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  # Split on blanks, not read as a Tcl list, which would drop the escapes of the names
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 3} { error "eco: unread line in the swap list: $line" }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco: $name is [[$inst getMaster] getName], not $old"
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old all stem] || [string range $new 0 [expr {[string length $stem] - 1}]] ne $stem
      || ![regexp {^(R|L|SL)$} [string range $new [string length $stem] end]]} {
    error "eco: $new is no threshold voltage twin of $old"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} { error "eco: no master $new" }
  $inst swapMaster $master
  incr swaps
}
close $file
if {$swaps == 0} { error "eco: the swap list holds no swap" }

set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr bare }
}
if {$bare > 0} { error "eco: $bare signal nets have lost their wires" }
puts "eco: $swaps cells swapped to another threshold voltage, every signal net keeps its wires"
save_stage 7_trim
