set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Each domain holds the registers that its clock port reaches through the root mux, buffers
# and clock gates. Macros are left out, as their outputs feed no synchronizer. The domain is
# kept on every scan flop as a property for the stitch.
proc trace_clock_domain {block port} {
    set domain {}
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
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} continue
            if {$pin eq "CLK" && ![string match ICG* [$master getName]]} {
                dict set domain [$inst getName] $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $domain
}

set domain_of {}
foreach clock {lclk fclk pclk} {
    set sinks [trace_clock_domain $block $clock]
    if {![dict size $sinks]} {
        error "scan_swap: clock port $clock reaches no register"
    }
    dict for {name inst} $sinks {
        dict set domain_of $name $clock
    }
    puts "scan_swap: $clock reaches [dict size $sinks] registers"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters only, from a register of another domain
# is the first stage of a synchronizer. It stays a plain flop, so that its output feeds the
# second stage and nothing else.
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set first_stages {}
foreach inst [$block getInsts] {
    if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set source [driver_through_buffers [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $domain_of [$source getName]]} continue
    if {[dict get $domain_of [$source getName]] ne [dict get $domain_of $name]} {
        dict set first_stages $name 1
    }
}
puts "scan_swap: [dict size $first_stages] synchronizer first stages stay plain flops"

# SWAP TO SCAN FLOPS
# SDFHx* has the pins of DFFHQNx* plus SE and SI. SE goes to scan_en now, and SI is left
# open for the stitch.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx* [[$inst getMaster] getName]] && ![dict exists $first_stages [$inst getName]]} {
        lappend plain_flops $inst
    }
}

set swapped 0
foreach inst $plain_flops {
    set old_master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $old_master -> drive suffix]} {
        error "scan_swap: $name is a $old_master, which has no scan twin"
    }
    if {![dict exists $domain_of $name]} {
        error "scan_swap: $name is clocked from none of lclk, fclk and pclk"
    }
    set new_master [$db findMaster SDFHx${drive}${suffix}]
    if {$new_master eq "NULL"} {
        error "scan_swap: no scan flop SDFHx${drive}${suffix} for $name"
    }

    # swapMaster refuses masters with more pins, so the flop is rebuilt under its own name.
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbStringProperty_create $scan_flop scan_domain [dict get $domain_of $name]
    incr swapped
}

# CHECK
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQ* $master] && ![dict exists $first_stages [$inst getName]]} {
        puts "scan_swap: [$inst getName] ($master) has no scan twin"
        incr left
    }
}
if {$left} {
    error "scan_swap: $left flops were left without scan"
}
puts "scan_swap: $swapped flops swapped to SDFH"
