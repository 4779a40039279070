set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit {lclk 350 fclk 350}
set skew_limit 80

if {![info exists ::env(ODB)]} {
    puts "report_clock_tree: FAIL: set ODB to a database with a clock tree"
    exit 1
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]

# ONE SESSION A MODE
# A session holds one SDC, so each mode is measured by this script in a fresh openroad.
if {![info exists ::env(CLOCK_TREE_MODE)]} {
    set failed 0
    foreach mode $modes {
        set ::env(CLOCK_TREE_MODE) $mode
        set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
        puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(mode|report_clock_tree|note)}] "\n"]
        if {$status || ![regexp {report_clock_tree: PASS} $output]} {
            set failed 1
        }
    }
    if {$failed} {
        puts "report_clock_tree: FAIL"
        exit 1
    }
    puts "report_clock_tree: PASS"
    exit 0
}
set mode $::env(CLOCK_TREE_MODE)

# LIBRARIES AND DATABASE
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
    puts "report_clock_tree: FAIL: corner $corner is none of [dict keys $tags]"
    exit 1
}
set tag [dict get $tags $corner]
foreach vt {L R SL} {
    foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                      OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(ODB)

if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: no SPEF, so wires are estimated from placement"
}

set ::clock_tree_built 1
cd $root
read_sdc constraints/$mode.sdc

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so scan_en is
# released here to measure the gated branches in shift mode.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# CLOCK DOMAINS
# A domain holds the flip-flops that its clock port reaches through the root mux, buffers
# and clock gates. Macros and clock gates are no sinks.
set block [ord::get_db_block]
set domain_of {}
foreach port {lclk fclk pclk} {
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                dict set domain_of [$inst getName] $port
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# LATENCY AT EVERY FLOP
sta::worst_slack_cmd max
set latencies {lclk {} fclk {} pclk {}}
set untimed {lclk 0 fclk 0 pclk 0}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $domain_of $name]} continue
    set domain [dict get $domain_of $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        dict incr untimed $domain
        continue
    }
    dict lappend latencies $domain [sta::time_sta_ui [$path arrival]]
}

# REPORT
set failed 0
puts [format "mode %-5s corner %-7s %-5s %6s %10s %8s %8s" $mode $corner domain flops insertion skew verdict]
foreach domain {lclk fclk pclk} {
    set values [dict get $latencies $domain]
    if {![llength $values] || [dict get $untimed $domain]} {
        puts "mode $mode: $domain has [llength $values] timed and [dict get $untimed $domain] untimed flops"
        set failed 1
        continue
    }
    set insertion [tcl::mathfunc::max {*}$values]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
    set pass [expr {$skew <= $skew_limit}]
    if {$mode eq "func" && [dict exists $insertion_limit $domain]} {
        set pass [expr {$pass && $insertion <= [dict get $insertion_limit $domain]}]
    }
    if {!$pass} {
        set failed 1
    }
    puts [format "mode %-5s corner %-7s %-5s %6d %7.1f ps %5.1f ps %8s" $mode $corner $domain [llength $values] \
        $insertion $skew [expr {$pass ? "PASS" : "FAIL"}]]
}
puts [expr {$failed ? "report_clock_tree: FAIL in $mode" : "report_clock_tree: PASS in $mode"}]
exit $failed
