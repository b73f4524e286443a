# Metal ECO at V1 corner markers
#
# Kept outside the flow. It was written for the two V1.S.2 errors of trial-6,
# and from 9b47967 to e1d205d flow/final.tcl sourced it, from flow/, when
# flow/metal_eco_points.txt listed a point. trial-7's final GDS has no V1.S.2
# marker in the flow deck's V1 rules over the whole die, so the list stayed
# empty and the script did not run there. To use it again, put it and its
# points file back in flow/ and restore the final stage's hook of e1d205d.

set block [ord::get_db_block]
set eco_start [clock seconds]
set reach [um 0.060]
set v1 [[ord::get_db_tech] findLayer V1]

# Log with the seconds since the start
proc eco_note {text} {
    puts [format "metal ECO %4d s: %s" [expr {[clock seconds] - $::eco_start}] $text]
}

# Read the points
set points {}
set in [open $metal_eco_points]
foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line x y
    if {[llength $line] != 2 || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "unreadable point in $metal_eco_points: $line"
    }
    lappend points [list $x $y]
}
close $in
if {![llength $points]} {
    error "no points in $metal_eco_points"
}
eco_note "[llength $points] points from $metal_eco_points"

# Open the routed database for the moves
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Index the cells by 2 um tiles
set tile [um 2.0]
set tiles {}
proc index_cell {inst} {
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $::tile}]} {$i <= [$box xMax] / $::tile} {incr i} {
        for {set j [expr {[$box yMin] / $::tile}]} {$j <= [$box yMax] / $::tile} {incr j} {
            dict lappend ::tiles $i,$j $inst
        }
    }
}
foreach inst [$block getInsts] {
    index_cell $inst
}

# Look up the cells and nets that a box touches
proc cells_in {x0 y0 x1 y1} {
    set found {}
    for {set i [expr {$x0 / $::tile}]} {$i <= $x1 / $::tile} {incr i} {
        for {set j [expr {$y0 / $::tile}]} {$j <= $y1 / $::tile} {incr j} {
            if {![dict exists $::tiles $i,$j]} {
                continue
            }
            foreach inst [dict get $::tiles $i,$j] {
                set box [$inst getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    return [dict values $found]
}

proc nets_in {x0 y0 x1 y1} {
    set found {}
    foreach inst [cells_in $x0 $y0 $x1 $y1] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set found [$net getName] $net
            }
        }
    }
    return $found
}

# Measure the gap between two boxes
proc gap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
}

# Decode the V1 cuts of a net, each as {net x0 y0 x1 y1}
# The cuts are kept until the wires change.
set cut_cache {}
proc net_cuts {net} {
    set name [$net getName]
    if {[dict exists $::cut_cache $name]} {
        return [dict get $::cut_cache $name]
    }
    set cuts {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set shapes [[$decoder getTechVia] getBoxes]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set shapes [[$decoder getVia] getBoxes]
            } else {
                continue
            }
            lassign [$decoder getPoint] x y
            foreach shape $shapes {
                if {[$shape getTechLayer] eq $::v1} {
                    lappend cuts [list $net [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                }
            }
        }
        rename $decoder ""
    }
    dict set ::cut_cache $name $cuts
    return $cuts
}

# Keep the cuts within a distance of a box
proc v1_cuts {nets box distance} {
    set cuts {}
    dict for {name net} $nets {
        foreach cut [net_cuts $net] {
            if {[gap {*}$box {*}[lrange $cut 1 4]] <= $distance} {
                lappend cuts $cut
            }
        }
    }
    return $cuts
}

# Find the closest diagonal pair of cuts, as {gap cut cut}
# Cuts that overlap in x or in y fall under the 18 nm projected rule, which
# the technology LEF gives the router, so only corner pairs count here.
proc closest_corners {cuts others} {
    set best {}
    foreach cut $cuts {
        lassign $cut net ax0 ay0 ax1 ay1
        foreach other $others {
            lassign $other other_net bx0 by0 bx1 by1
            if {$other_net eq $net || $bx0 < $ax1 && $bx1 > $ax0 || $by0 < $ay1 && $by1 > $ay0} {
                continue
            }
            set distance [gap $ax0 $ay0 $ax1 $ay1 $bx0 $by0 $bx1 $by1]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $cut $other]
            }
        }
    }
    return $best
}

# Name a cut by its centre and net
proc cut_text {cut} {
    lassign $cut net x0 y0 x1 y1
    return [format "(%.3f, %.3f) on %s" [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]] [$net getName]]
}

# Find the via pair at each point
# The pins are read from the cells as placed, so every point is read before
# any cell moves.
set die [$block getDieArea]
set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pairs {}
set index 0
foreach point $points {
    incr index
    lassign $point x y
    set px [um $x]
    set py [um $y]
    set nets [nets_in [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] [expr {$py + $reach}]]
    set found {}
    foreach cut [v1_cuts $nets [list $px $py $px $py] $reach] {
        lassign $cut net cx0 cy0 cx1 cy1
        set cx [expr {($cx0 + $cx1) / 2}]
        set cy [expr {($cy0 + $cy1) / 2}]
        set pin NULL
        foreach iterm [$net getITerms] {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] eq "M1" && [$rect xMin] <= $cx && $cx <= [$rect xMax]
                    && [$rect yMin] <= $cy && $cy <= [$rect yMax]} {
                    set pin $iterm
                }
            }
        }
        if {$pin eq "NULL"} {
            eco_note "point $index: V1 at [cut_text $cut], on no cell pin"
            continue
        }
        eco_note "point $index: V1 at [cut_text $cut], pin [$pin getName] of [[[$pin getInst] getMaster] getName]"
        lappend found [list $cut $pin]
    }
    if {![llength $found]} {
        error "point $index ($x, $y): no V1 of a cell pin within [microns $reach] um"
    }

    # Take the closest pair, on two cells where there is one
    # Two pins of one cell keep their offset when the cell moves, and only
    # the access points of the moved cell can change, so such a pair is taken
    # only where no other is found.
    set choices {}
    foreach first $found {
        foreach second $found {
            lassign $first cut pin
            lassign $second other_cut other_pin
            if {[lindex $cut 0] eq [lindex $other_cut 0]} {
                continue
            }
            set one_cell [expr {[$pin getInst] eq [$other_pin getInst]}]
            set distance [gap {*}[lrange $cut 1 4] {*}[lrange $other_cut 1 4]]
            set offset [expr {[gap {*}[lrange $cut 1 4] $px $py $px $py] + [gap {*}[lrange $other_cut 1 4] $px $py $px $py]}]
            lappend choices [list $one_cell $distance $offset $first $second]
        }
    }
    if {![llength $choices]} {
        error "point $index ($x, $y): no two V1 of different nets within [microns $reach] um"
    }
    set best [lindex [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $choices]]] 0]
    lassign $best one_cell distance offset first second
    if {$one_cell} {
        eco_note "point $index: both V1 on pins of [[[lindex $first 1] getInst] getName], which moves with them"
    }
    set key [lsort [list [[lindex $first 1] getName] [[lindex $second 1] getName]]]
    if {[dict exists $pairs $key]} {
        eco_note "point $index: same pair as point [dict get $pairs $key index]"
        continue
    }
    set first_net [lindex $first 0 0]
    set second_net [lindex $second 0 0]
    set before [closest_corners [v1_cuts [dict create [$first_net getName] $first_net] $die 0] \
        [v1_cuts [dict create [$second_net getName] $second_net] $die 0]]
    set before [expr {[llength $before] ? [format "%.1f nm" [expr {1000 * [microns [lindex $before 0]]}]] : "none"}]
    dict set pairs $key [dict create index $index x $x y $y before $before vias [list $first $second]]
    eco_note [format "point %d: pair %.1f nm apart, pins %s and %s" $index [expr {1000 * [microns $distance]}] \
        [[lindex $first 1] getName] [[lindex $second 1] getName]]
}

# Move one cell of each pair
# A logic cell goes before a register, a clock buffer or a clock gate, and
# macros and fixed cells stay. Between two of a kind the one whose nets span
# less goes: every wire routed again can break a kit rule that the LEF does
# not give the router, as M4.S.5 did on the gcd trial.
set reroute {}
set max_sites 3
dict for {key pair} $pairs {
    set index [dict get $pair index]
    set candidates {}
    foreach via [dict get $pair vias] other [lreverse [dict get $pair vias]] {
        # Rank the cell and gather its nets
        set inst [[lindex $via 1] getInst]
        set master [$inst getMaster]
        set other_net [lindex $other 0 0]
        set nets [dict create [$other_net getName] $other_net]
        set clock_out 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets [$net getName] $net
            if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set clock_out 1
            }
        }
        set span 0
        dict for {name net} $nets {
            set span [expr {$span + [net_span $net]}]
        }
        if {[$master isBlock] || [$inst isFixed]} {
            continue
        } elseif {[string match ICG* [$master getName]]} {
            set rank 3
            set kind "clock gate"
        } elseif {$clock_out || [string match clkbuf* [$inst getName]]} {
            set rank 2
            set kind "clock buffer"
        } elseif {[$master isSequential]} {
            set rank 1
            set kind register
        } else {
            set rank 0
            set kind "logic cell"
        }
        lappend candidates [list $rank $via $other $span $nets $kind]
    }
    set moved {}
    foreach candidate [lsort -integer -index 0 [lsort -real -index 3 $candidates]] {
        lassign $candidate rank via other span nets kind
        set inst [[lindex $via 1] getInst]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]

        # Find the row of the cell
        set row NULL
        foreach candidate_row [$block getRows] {
            set row_box [$candidate_row getBBox]
            if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
                set row $candidate_row
                break
            }
        }
        if {$row eq "NULL"} {
            eco_note "point $index: [$inst getName] sits in no row, left in place"
            continue
        }

        # Try one to three sites along the row, away from the other via first
        set site [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set neighbours [cells_in [expr {$x0 - $max_sites * $site}] $y0 [expr {$x1 + $max_sites * $site}] $y1]
        set away [expr {[lindex $via 0 1] < [lindex $other 0 1] ? -1 : 1}]
        lassign [$inst getLocation] location_x location_y
        foreach step {1 -1 2 -2 3 -3} {
            set shift [expr {$away * $step * $site}]
            set nx0 [expr {$x0 + $shift}]
            set nx1 [expr {$x1 + $shift}]
            if {$nx0 < [$row_box xMin] || $nx1 > [$row_box xMax]} {
                continue
            }
            set free 1
            foreach neighbour $neighbours {
                set neighbour_box [$neighbour getBBox]
                if {$neighbour ne $inst && [$neighbour_box xMin] < $nx1 && [$neighbour_box xMax] > $nx0} {
                    set free 0
                    break
                }
            }
            foreach blockage [$block getBlockages] {
                set blockage_box [$blockage getBBox]
                if {[$blockage_box xMin] < $nx1 && [$blockage_box xMax] > $nx0 && [$blockage_box yMin] < $y1 && [$blockage_box yMax] > $y0} {
                    set free 0
                }
            }
            if {!$free} {
                continue
            }

            # Move the cell and check the placement
            $inst setLocation [expr {$location_x + $shift}] $location_y
            if {[catch {check_placement} message]} {
                eco_note "point $index: [$inst getName] [expr {round(1000 * [microns $shift])}] nm along the row fails the placement check"
                $inst setLocation $location_x $location_y
                continue
            }
            set moved [list $inst $shift $via $other $nets $span $kind]
            break
        }
        if {[llength $moved]} {
            break
        }
    }
    if {![llength $moved]} {
        error "point $index: neither cell of the pair moves to a free site within $max_sites sites"
    }

    # Keep the cell's nets for routing
    lassign $moved inst shift via other nets span kind
    index_cell $inst
    set reroute [dict merge $reroute $nets]
    set other_net [lindex $other 0 0]
    dict set pairs $key moved $inst
    dict set pairs $key shift [expr {round(1000 * [microns $shift])}]
    dict set pairs $key nets [list [lindex $via 0 0] $other_net]
    dict set pairs $key kind $kind
    eco_note [format "point %d: moved %s (%s, %s) %d nm %s, %d nets spanning %.1f um to route again" $index [$inst getName] \
        $kind [[$inst getMaster] getName] [expr {abs([dict get $pairs $key shift])}] [expr {$shift < 0 ? "west" : "east"}] \
        [dict size $nets] $span]
}

# Route the nets of the moved cells and their partners again
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco_note "[dict size $reroute] nets lose their wires: [join [dict keys $reroute] {, }]"
global_route -end_incremental -congestion_report_file $reports/6_metal_eco_congestion.rpt
eco_note "global route done"

# Free the pins that the router finds no access point for, and route again
# As in the repair stage, the wires already there can cover every access point
# of a pin beside a moved cell (DRT-1231). The nets of every cell within 2 um
# of such a pin lose their wires and route again from their guides, up to four
# times.
set drc_report $reports/6_metal_eco_drc.rpt
file delete $drc_report
set route_tries 0
while {1} {
    utl::teeStringBegin
    set route_failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
            -verbose 1
    } route_error]
    set route_log [utl::teeStringEnd]
    if {!$route_failed} {
        break
    }
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $blocked] || [incr route_tries] > 4} {
        error $route_error
    }
    global_route -start_incremental
    set freed {}
    foreach {match pin_name} $blocked {
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 on $pin_name, whose cell is not in the database"
        }
        set box [$inst getBBox]
        set margin [um 2.0]
        set freed [dict merge $freed [nets_in [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]]
    }
    dict for {name net} $freed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set reroute [dict merge $reroute $freed]
    eco_note "detailed route stopped at DRT-1231 on [expr {[llength $blocked] / 2}] pins: [dict size $freed] nets near them routed again"
    global_route -end_incremental -congestion_report_file $reports/6_metal_eco_congestion.rpt
}
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
eco_note "detailed route violations $violations"
set cut_cache {}
if {$violations > 0} {
    error "metal ECO left $violations routing violations, see $drc_report"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Check the V1 corners of the routed nets
# The router knows none of the corner rules. A diagonal pair under 23 nm
# breaks V1.S.2 whatever its end caps and stops the stage; pairs under 30 nm,
# the widest corner rule, are listed for the sign-off DRC to judge.
set margin [um 0.030]
set close 0
set broken 0
dict for {name net} $reroute {
    foreach cut [v1_cuts [dict create $name $net] $die 0] {
        lassign $cut cut_net cx0 cy0 cx1 cy1
        set around [nets_in [expr {$cx0 - $margin}] [expr {$cy0 - $margin}] [expr {$cx1 + $margin}] [expr {$cy1 + $margin}]]
        set pair [closest_corners [list $cut] [v1_cuts $around [lrange $cut 1 4] $margin]]
        if {![llength $pair] || [lindex $pair 0] >= $margin} {
            continue
        }
        incr close
        if {[lindex $pair 0] < [um 0.023]} {
            incr broken
        }
        eco_note [format "V1 corners %.1f nm apart: %s and %s" [expr {1000 * [microns [lindex $pair 0]]}] \
            [cut_text [lindex $pair 1]] [cut_text [lindex $pair 2]]]
    }
}
eco_note "$close V1 corners under 30 nm on the routed nets, $broken under 23 nm"

# Report each point
dict for {key pair} $pairs {
    lassign [dict get $pair nets] first_net second_net
    set now [closest_corners [v1_cuts [dict create [$first_net getName] $first_net] $die 0] \
        [v1_cuts [dict create [$second_net getName] $second_net] $die 0]]
    set now [expr {[llength $now] ? [format "%.1f nm" [expr {1000 * [microns [lindex $now 0]]}]] : "none"}]
    set inst [dict get $pair moved]
    set shift [dict get $pair shift]
    puts [format "metal ECO point %d (%.3f, %.3f): nets %s and %s, moved %s (%s, %s) %d nm %s, closest V1 corners %s before, %s after" \
        [dict get $pair index] [dict get $pair x] [dict get $pair y] [$first_net getName] [$second_net getName] \
        [$inst getName] [dict get $pair kind] [[$inst getMaster] getName] [expr {abs($shift)}] [expr {$shift < 0 ? "west" : "east"}] \
        [dict get $pair before] $now]
}
if {$broken} {
    error "metal ECO left $broken V1 corner pairs under 23 nm"
}
eco_note "done"
