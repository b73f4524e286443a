# Skalica-RUA scan order by clock leaf

proc scan_flop {inst} {
    return [regexp {^SDF[HL]} [[$inst getMaster] getName]]
}

proc scan_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_latch {inst} {
    return [regexp {^D[HL]Lx} [[$inst getMaster] getName]]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_port_center {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the scan inputs and the scan output reached from a net
# Each is returned with the pin on the given net that leads to it, so that a
# path through repeaters can be moved as one.
proc scan_reached {net} {
    set found {}
    set nets [list $net ""]
    while {[llength $nets]} {
        set nets [lassign $nets net entry]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [list port $port [expr {$entry eq "" ? [list port $port] : $entry}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst [expr {$entry eq "" ? [list iterm $iterm] : $entry}]]
            } elseif {[scan_repeater $inst] || ([scan_latch $inst] && [[$iterm getMTerm] getName] eq "D")} {
                set output [$inst findITerm [expr {[scan_latch $inst] ? "Q" : "Y"}]]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    # Start the moved path below a repeater that also drives logic
                    # Moving such a repeater with the chain's tail would take its
                    # logic loads to the new last flop (trial-5, chain 7).
                    set moved [expr {$entry eq "" ? [list iterm $iterm] : $entry}]
                    if {[llength [$next getBTerms]] + [llength [loads_of $next]] > 1} {
                        set moved ""
                    }
                    lappend nets $next $moved
                }
            }
        }
    }
    return $found
}

# Whether a pin leads only to scan inputs and scan outputs
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst]} {
        return [expr {$pin eq "SI"}]
    }
    if {!([scan_repeater $inst] || ([scan_latch $inst] && $pin eq "D"))} {
        return 0
    }
    set net [[$inst findITerm [expr {[scan_latch $inst] ? "Q" : "Y"}]] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} {
            return 0
        }
    }
    foreach load [loads_of $net] {
        if {![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Follow a chain from its scan input to its scan output
proc scan_trace {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set tail ""
    while {1} {
        set stages [scan_reached $net]
        if {[llength $stages] != 1} {
            error "scan chain $chain: [llength $flops] flops in, [llength $stages] scan inputs reached"
        }
        lassign [lindex $stages 0] kind target entry
        if {$kind eq "port"} {
            if {[$target getName] ne "scan_out\[$chain\]"} {
                error "scan chain $chain ends at [$target getName]"
            }
            set tail $entry
            break
        }
        lappend flops $target
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan chain $chain: [$target getName] drives nothing"
        }
    }
    return [list $flops $tail]
}

# Find the clock port behind a clock pin, through gates and repeaters
proc scan_clock_source {net} {
    if {[dict exists $::scan_clock_of $net]} {
        return [dict get $::scan_clock_of $net]
    }
    set source ""
    foreach port [$net getBTerms] {
        set source [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$source eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set source [scan_clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[scan_repeater $inst]} {
            set source [scan_clock_source [[$inst findITerm A] getNet]]
        }
    }
    dict set ::scan_clock_of $net $source
    return $source
}

# A synchronizer's first stage takes its D from another clock or a port
proc scan_first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return 0
    }
    set own [scan_clock_source [[$flop findITerm CLK] getNet]]
    set other [scan_clock_source [[$inst findITerm CLK] getNet]]
    return [expr {$own ne $other}]
}

# Find the clock net that feeds a clock net, through a gate or a repeater
proc scan_clock_parent {net} {
    if {[dict exists $::scan_parent_of $net]} {
        return [dict get $::scan_parent_of $net]
    }
    set parent ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set parent [[$inst findITerm CLK] getNet]
        } elseif {[scan_repeater $inst]} {
            set parent [[$inst findITerm A] getNet]
        }
    }
    dict set ::scan_parent_of $net $parent
    return $parent
}

# Take flops nearest first from a cursor
proc scan_nearest_first {flops cursor} {
    set rest {}
    foreach flop $flops {
        lappend rest [list $flop [scan_center $flop]]
    }
    set ordered {}
    while {[llength $rest]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $rest {
            set distance [scan_distance $cursor [lindex $item 1]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $rest $best] flop cursor
        lappend ordered $flop
        set rest [lreplace $rest $best $best]
    }
    return [list $ordered $cursor]
}

# Visit the flops below a clock net, leaf by leaf
# At each buffer or gate the branch with the flop nearest the cursor comes
# next, and a leaf's own flops are taken nearest first.
proc scan_visit {net cursor} {
    set items {}
    if {[dict exists $::scan_leaf_flops $net]} {
        lappend items [list leaf $net [dict get $::scan_leaf_flops $net]]
    }
    if {[dict exists $::scan_branches $net]} {
        foreach child [dict get $::scan_branches $net] {
            lappend items [list branch $child [dict get $::scan_below $child]]
        }
    }
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            foreach flop [lindex $item 2] {
                set distance [scan_distance $cursor [scan_center $flop]]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        lassign [lindex $items $best] kind target members
        set items [lreplace $items $best $best]
        if {$kind eq "leaf"} {
            lassign [scan_nearest_first $members $cursor] more cursor
        } else {
            lassign [scan_visit $target $cursor] more cursor
        }
        set ordered [concat $ordered $more]
    }
    return [list $ordered $cursor]
}

# Order one edge group of a chain by clock leaf
# The chain walks its own part of the clock tree depth first. Leaves that
# follow each other then hang on the same buffer or on neighbouring
# branches, so a hop between them sees little skew and little of the derate
# on unshared clock wire.
proc scan_order_group {flops start} {
    set ::scan_leaf_flops [dict create]
    set ::scan_branches [dict create]
    set ::scan_below [dict create]
    set roots {}
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        dict lappend ::scan_leaf_flops $net $flop
        while {1} {
            dict lappend ::scan_below $net $flop
            set parent [scan_clock_parent $net]
            if {$parent eq "" || $parent eq "NULL"} {
                lappend roots $net
                break
            }
            if {![dict exists $::scan_branches $parent] || $net ni [dict get $::scan_branches $parent]} {
                dict lappend ::scan_branches $parent $net
            }
            set net $parent
        }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        error "scan flops of one chain hang on [llength $roots] clock roots"
    }
    return [lindex [scan_visit [lindex $roots 0] $start] 0]
}

# Sum of Manhattan hop lengths from each scan input to its scan output
proc scan_wire_length {chains} {
    set block [ord::get_db_block]
    set total 0
    dict for {chain flops} $chains {
        set point [scan_port_center [$block findBTerm "scan_in\[$chain\]"]]
        foreach flop $flops {
            set next [scan_center $flop]
            set total [expr {$total + [scan_distance $point $next]}]
            set point $next
        }
        set port [scan_port_center [$block findBTerm "scan_out\[$chain\]"]]
        set total [expr {$total + [scan_distance $point $port]}]
    }
    return [microns $total]
}

# Remove repeaters left without loads on an old scan path
proc scan_remove_unloaded {net} {
    while {$net ne "NULL" && [$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![scan_repeater $inst]} {
            return
        }
        set feed [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $feed
    }
}

# Re-stitch the chains by clock leaf and bridge wide skew with lockup latches
# A hop has no logic, so it keeps only about 7 ps over the hold margin at FF.
# Between two leaves the derate on the unshared clock path takes up to 12 ps
# more, and the chains stitched by location before the tree ran mostly across
# leaves. Each chain keeps its clock, its flops, its ports and its edge order
# (falling-edge flops first) and is run leaf by leaf in tree order. A hop
# still short of hold by more than latch_deficit ps, which would take several
# delay cells, gets a lockup latch instead. The latch is clocked from the
# launching flop's own leaf and is open while that flop holds its data:
# DLLx1 (open while the clock is low) after a rising-edge flop and DHLx1
# after a falling-edge one. The next flop then captures half a period after
# the launch, which no skew of the tree comes near, and the chain gains no
# shift cycle.
proc order_scan_chains {{latch_deficit 40} {long_hop 10} {critical_slack 100}} {
    set block [ord::get_db_block]
    set ::scan_clock_of [dict create]
    set ::scan_parent_of [dict create]

    # Trace the chains as stitched at placement
    set chains [dict create]
    set tails [dict create]
    set heads [dict create]
    for {set chain 0} {$chain < 13} {incr chain} {
        lassign [scan_trace $chain] flops tail
        dict set chains $chain $flops
        dict set tails $chain $tail
        dict set heads $chain [[[lindex $flops 0] findITerm SI] getNet]
    }
    set before [scan_wire_length $chains]

    # Order each chain, falling-edge flops first
    set ordered [dict create]
    dict for {chain flops} $chains {
        set falling {}
        set rising {}
        foreach flop $flops {
            if {[string match SDFL* [[$flop getMaster] getName]]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        set start [scan_port_center [$block findBTerm "scan_in\[$chain\]"]]
        set list {}
        if {[llength $falling]} {
            set list [scan_order_group $falling $start]
            set start [scan_center [lindex $list end]]
        }
        if {[llength $rising]} {
            set list [concat $list [scan_order_group $rising $start]]
        }

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $list] - 1}]
        for {set index $last} {$index >= 0 && [scan_first_stage [lindex $list $index]]} {incr index -1} {}
        if {$index < 0} {
            error "scan chain $chain holds only synchronizer first stages"
        }
        if {$index != $last} {
            set flop [lindex $list $index]
            set list [linsert [lreplace $list $index $index] end $flop]
        }
        if {[lsort $list] ne [lsort $flops]} {
            error "scan chain $chain lost or gained flops in ordering"
        }
        dict set ordered $chain $list
    }

    # Take every scan input and scan output off its old source
    set old_nets {}
    dict for {chain flops} $chains {
        foreach flop $flops {
            set iterm [$flop findITerm SI]
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        lassign [dict get $tails $chain] kind pin
        if {$kind eq "iterm" && ![scan_only $pin]} {
            error "scan chain $chain: the tail at [[$pin getInst] getName] also drives logic"
        }
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
    }

    # Stitch the new order
    set hops 0
    set same_leaf 0
    dict for {chain flops} $ordered {
        set net [dict get $heads $chain]
        set leaf ""
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set clock [[$flop findITerm CLK] getNet]
            if {$leaf ne ""} {
                incr hops
                if {$clock eq $leaf} {
                    incr same_leaf
                }
            }
            set leaf $clock
            set net [[$flop findITerm QN] getNet]
        }
        lassign [dict get $tails $chain] kind pin
        $pin connect $net
        odb::dbIntProperty_create $block scan_chain_${chain}_length [llength $flops]
    }
    foreach name [lsort -unique $old_nets] {
        scan_remove_unloaded [$block findNet $name]
    }
    set after [scan_wire_length $ordered]
    puts [format "scan order: %d hops, %d on one clock leaf, %d across leaves" $hops $same_leaf [expr {$hops - $same_leaf}]]
    puts [format "scan order: hop wire %.0f um before, %.0f um after" $before $after]

    # Buffer the long hops that load a critical output
    # A flop's QN also drives its logic, and a scan wire of tens of microns
    # to a flop on another leaf slowed such paths by up to 130 ps at SS. A
    # buffer beside the flop takes that wire off the functional net.
    estimate_parasitics -placement
    set db [ord::get_db]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    set buffers 0
    dict for {chain flops} $ordered {
        set previous ""
        foreach flop $flops {
            if {$previous ne "" && [scan_distance [scan_center $previous] [scan_center $flop]] > [um $long_hop]} {
                set slack [get_property [get_pins [$previous getName]/QN] slack_max]
                if {$slack ne "" && $slack < $critical_slack} {
                    set name scanbuf_$buffers
                    set buffer [odb::dbInst_create $block $buffer_master $name]
                    set net [odb::dbNet_create $block ${name}_net]
                    set iterm [$flop findITerm SI]
                    set feed [$iterm getNet]
                    $iterm disconnect
                    [$buffer findITerm A] connect $feed
                    [$buffer findITerm Y] connect $net
                    $iterm connect $net
                    $buffer setLocation {*}[$previous getLocation]
                    $buffer setPlacementStatus PLACED
                    incr buffers
                }
            }
            set previous $flop
        }
    }
    puts [format "scan order: %d hops over %.0f um buffered at a launching flop with under %.0f ps of setup slack" \
        $buffers $long_hop $critical_slack]

    # Time the new hops
    estimate_parasitics -placement
    set margin $::env(HOLD_SLACK_MARGIN)
    set short 0
    set wide {}
    dict for {chain flops} $ordered {
        set previous ""
        foreach flop $flops {
            if {$previous ne ""} {
                set slack [get_property [get_pins [$flop getName]/SI] slack_min]
                if {$slack ne "" && $slack < $margin} {
                    incr short
                    if {$slack < $margin - $latch_deficit} {
                        lappend wide $previous $flop
                    }
                }
            }
            set previous $flop
        }
    }

    # Bridge the widest hops with lockup latches
    set latches 0
    foreach {source target} $wide {
        if {[string match SDFL* [[$source getMaster] getName]]} {
            if {![string match SDFL* [[$target getMaster] getName]]} {
                continue
            }
            set master [$db findMaster DHLx1_ASAP7_75t_L]
        } else {
            set master [$db findMaster DLLx1_ASAP7_75t_L]
        }
        set name scanlock_$latches
        set latch [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        set iterm [$target findITerm SI]
        set feed [$iterm getNet]
        $iterm disconnect
        [$latch findITerm D] connect $feed
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        [$latch findITerm Q] connect $net
        $iterm connect $net
        $latch setLocation {*}[$source getLocation]
        $latch setPlacementStatus PLACED
        incr latches
    }
    puts [format "scan order: %d hops short of the %d ps hold margin, %d lockup latches" $short $margin $latches]
    if {$latches || $buffers} {
        detailed_placement
        global_connect
    }
    estimate_parasitics -placement
}
