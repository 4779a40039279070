set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# SCAN FLOPS BY DOMAIN
# scan_swap.tcl left the clock domain of every scan flop in its scan_domain property.
set flops {lclk {} fclk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL"} {
        error "scan_stitch: [$inst getName] has no scan_domain; run scan_swap.tcl first"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    dict lappend flops [$property getValue] $inst
}
dict for {domain members} $flops {
    if {![llength $members]} {
        error "scan_stitch: no scan flop in $domain, so no chain can cross all three domains"
    }
    puts "scan_stitch: $domain has [llength $members] scan flops"
}

# ORDER ALONG A HILBERT CURVE
# Consecutive flops on the curve are close together, so any run of it makes a compact chain.
proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set core [$block getCoreArea]
set grid 1024
set span [expr {max([$core xMax] - [$core xMin], [$core yMax] - [$core yMin])}]
set scale [expr {double($grid - 1) / $span}]
dict for {domain members} $flops {
    set keyed {}
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) * $scale)}]
        set y [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) * $scale)}]
        lappend keyed [list [hilbert_index $grid $x $y] $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    dict set flops $domain $ordered
}

# CUT INTO CHAINS
# The first chain takes the head of lclk, part of pclk and the head of fclk, so that one
# chain crosses all three domains. The rest of the sequence runs fclk, lclk, pclk, and the
# whole sequence is cut into chains that differ by one flop at most.
set lclk_flops [dict get $flops lclk]
set fclk_flops [dict get $flops fclk]
set pclk_flops [dict get $flops pclk]
set total [expr {[llength $lclk_flops] + [llength $fclk_flops] + [llength $pclk_flops]}]
set first_length [expr {$total / $chain_count}]
if {$first_length < 3} {
    error "scan_stitch: $total scan flops are too few for $chain_count chains across three domains"
}
set pclk_part [expr {min([llength $pclk_flops], $first_length - 2)}]
set lclk_part [expr {min([llength $lclk_flops], max(1, ($first_length - $pclk_part) / 2))}]
set fclk_part [expr {$first_length - $pclk_part - $lclk_part}]
if {$fclk_part < 1 || $fclk_part > [llength $fclk_flops]} {
    error "scan_stitch: fclk has too few flops for a chain across three domains"
}
set sequence [concat \
    [lrange $lclk_flops 0 [expr {$lclk_part - 1}]] \
    [lrange $pclk_flops 0 [expr {$pclk_part - 1}]] \
    [lrange $fclk_flops 0 [expr {$fclk_part - 1}]] \
    [lrange $fclk_flops $fclk_part end] \
    [lrange $lclk_flops $lclk_part end] \
    [lrange $pclk_flops $pclk_part end]]

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set start [expr {($index * $total) / $chain_count}]
    set end [expr {(($index + 1) * $total) / $chain_count - 1}]
    lappend chains [lrange $sequence $start $end]
}

set lengths {}
foreach chain $chains {
    lappend lengths [llength $chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[llength $chains] != $chain_count || $longest > 1.10 * $shortest} {
    error "scan_stitch: chains of $shortest to $longest flops are not balanced within 10%"
}
puts "scan_stitch: $chain_count chains of $shortest to $longest flops"

# STITCH
# A chain that changes domain gets a DLLx1 lockup latch on the clock of the flop before the
# change. The latch is transparent while that clock is low, so the next domain captures the
# bit half a period after it was launched, whatever the skew between the two trees.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL"} {
    error "scan_stitch: DLLx1_ASAP7_75t_R or BUFx2_ASAP7_75t_R is not in the libraries"
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

proc place_beside {inst anchor} {
    set location [$anchor getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
}

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set chains_file $::env(SCAN_CHAINS_FILE)
} else {
    set chains_file [file join $::env(BUILD) chains.txt]
}
set listing [open $chains_file w]
puts $listing "# chain position instance cell domain"
set lockups 0
set crossing_all 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: the block has no port scan_in\[$index\] or scan_out\[$index\]"
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set previous ""
    set position 0
    set domains {}
    foreach inst $chain {
        set domain [[odb::dbStringProperty_find $inst scan_domain] getValue]
        if {$previous ne "" && $domain ne [[odb::dbStringProperty_find $previous scan_domain] getValue]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$position"]
            place_beside $latch $previous
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${index}_${position}_q"]
            [$latch findITerm Q] connect $net
            puts $listing "$index $position [$latch getName] [$lockup_master getName] lockup"
            incr position
            incr lockups
        }
        [$inst findITerm SI] connect $net
        puts $listing "$index $position [$inst getName] [[$inst getMaster] getName] $domain"
        incr position
        dict set domains $domain 1
        set net [output_net $block $inst QN]
        set previous $inst
    }
    if {[dict size $domains] == 3} {
        incr crossing_all
    }

    # The RTL ties scan_out low. The port leaves its constant, whose dead drivers are removed,
    # and a buffer drives it from the last flop, so that the port keeps a net of its own.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $tied
    }
    set port_net_name "scan_out\[$index\]"
    if {[$block findNet $port_net_name] ne "NULL"} {
        set port_net_name "scan_out_port_$index"
    }
    set port_net [odb::dbNet_create $block $port_net_name]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    place_beside $buffer $previous
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}
close $listing

if {!$crossing_all} {
    error "scan_stitch: no chain crosses lclk, fclk and pclk"
}
puts "scan_stitch: $lockups lockup latches, $crossing_all chain(s) across all three domains, order in $chains_file"
