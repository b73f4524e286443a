# Skalica-RUA stage set-up

set build_dir $::env(BUILD_DIR)
source $build_dir/flow_vars.tcl
set stage_start [clock seconds]

# Bands west to east, then the south strip
set band_names {lanes front banks packer south}
set band_patterns {
    lanes  {^g_lane(_rst)?\[}
    front  {^u_(align|dispatch)[./]}
    banks  {^g_bank\[}
    packer {^u_packer[./]}
}

proc band_of {name} {
    set name [string map {\\ {}} $name]
    foreach {band pattern} $::band_patterns {
        if {[regexp $pattern $name]} {
            return $band
        }
    }
    return south
}

proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

proc read_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_sdc $::env(PROJECT_ROOT)/constraints/rua_func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {stage} {
    puts "write $stage after [expr {[clock seconds] - $::stage_start}] s"
    write_db $::build_dir/$stage.odb
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            lappend found $inst
        }
    }
    return $found
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Repair hold in passes, with the hold cells allowed
# One call inserts about one buffer for each failing endpoint, and BUFx2 gives
# 14 ps at the fast corner, so a scan step 50 ps short needed several calls.
# The platform bars the HB delay cells through its *xp* pattern.
proc repair_hold {passes args} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set worst [sta::worst_slack_cmd min]
        puts [format "hold pass %d: worst slack %.1f ps" $pass [expr {1e12 * $worst}]]
        if {$worst >= 1e-12 * $::env(HOLD_SLACK_MARGIN)} {
            break
        }
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args
    }
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}

# Pad the scan steps that miss hold
# A step from one flop's QN to the next flop's SI has no logic, so most of
# the 23,000 steps miss a 10 ps hold margin once the clocks are propagated.
# Repair one endpoint at a time took over 15 minutes a pass here, so each
# short step gets delay cells ahead of its SI pin in one sweep, and the sweep
# repeats on what is still short.
proc pad_scan_hops {sweeps {parasitics -placement}} {
    set cell HB1xp67_ASAP7_75t_L
    set master [[ord::get_db] findMaster $cell]
    set block [ord::get_db_block]
    set margin [expr {1e-12 * $::env(HOLD_SLACK_MARGIN)}]
    set step 15e-12
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set added 0
    for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
        set short 0
        foreach flop $flops {
            set iterm [$flop findITerm SI]
            set slack [get_property [get_pins [$flop getName]/SI] slack_min]
            if {$slack eq "" || $slack >= 1e12 * $margin} {
                continue
            }
            incr short
            set count [expr {int(ceil((1e12 * $margin - $slack) / (1e12 * $step)))}]
            set location [$flop getLocation]
            for {set index 0} {$index < $count} {incr index} {
                set name scanpad_${added}
                set delay [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block ${name}_net]
                set feed [$iterm getNet]
                $iterm disconnect
                [$delay findITerm A] connect $feed
                [$delay findITerm Y] connect $net
                $iterm connect $net
                $delay setLocation {*}$location
                $delay setPlacementStatus PLACED
                incr added
            }
        }
        puts "scan sweep $sweep: $short steps short of the hold margin, $added delay cells in all"
        if {$short == 0} {
            break
        }
        detailed_placement
        estimate_parasitics $parasitics
    }
    global_connect
    estimate_parasitics $parasitics
}

# Give the scan inputs the hold check of shift mode
# The functional constraints take hold off the scan_in ports, and the shift
# constraints time each from the mean arrival of its chain's clock with no
# input delay. The flow times the functional mode only, so on route-3 the chain
# heads missed shift hold by up to 30 ps at SS. This gives each port that
# minimum input delay for hold repair; the chain clocks are those of the shift
# constraints. The functional constraints, sourced again, take the hold check
# back off.
proc time_scan_heads {} {
    set chain_clocks {
        core_clk {0 1 2 3 4 5 6 7}
        rx_clk0 {8}
        rx_clk1 {9}
        rx_clk2 {10}
        rx_clk3 {11}
        cfg_clk {12}
    }
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    foreach {clock chains} $chain_clocks {
        set names {}
        foreach chain $chains {
            lappend names "scan_in\[$chain\]"
        }
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $names]
    }
    foreach port [get_ports {scan_in[*]}] {
        set slack [get_property $port slack_min]
        puts [format "%s: hold slack %s ps in shift timing" [get_full_name $port] $slack]
    }
}

# Give the lane data pins the hold check of shift mode
# Shift mode times rx_data from the lane's mean clock arrival with no delay.
# This adds that as a second minimum input delay, and the functional
# constraints, sourced again, take it back off.
proc time_lane_shift {} {
    foreach lane {0 1 2 3} {
        set_input_delay {*}[at_mean_arrival rx_clk$lane] -min 0 -add_delay [get_ports "rx_data$lane\[*\]"]
    }
}

# Placement helpers shared by the tree, routing and repair stages
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Split loads into groups of neighbours: sort along the longer side of their
# box and cut the list into equal runs.
proc group_loads {loads count} {
    set xs {}
    set ys {}
    set placed {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        lappend placed [list $iterm $x $y]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $placed]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set groups {}
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        set group {}
        foreach entry [lrange $sorted $start [expr {$start + $size - 1}]] {
            lappend group [lindex $entry 0]
        }
        lappend groups $group
    }
    return $groups
}

proc group_centre {group} {
    set xs {}
    set ys {}
    foreach iterm $group {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Half perimeter of the box around a net's driver and loads, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Give a driver twins that share its inputs, one for each group of loads
# Each twin takes every input net of the driver, so a clock gate's twin sees
# the same clock and enable. The driver keeps the group nearest to it. A twin
# goes to the centre of its group, or beside the driver where the input net
# is a weak one (a gate's clock from a delay buffer). Returns the new
# instances.
proc clone_driver {net groups prefix {beside_driver 0}} {
    set block [ord::get_db_block]
    set output [$net getFirstOutput]
    set driver [$output getInst]
    set master [$driver getMaster]
    lassign [centre $driver] dx dy
    set nearest 0
    set nearest_distance -1
    set index 0
    foreach group $groups {
        lassign [group_centre $group] gx gy
        set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
        incr index
    }
    set created {}
    set index 0
    foreach group $groups {
        if {$index == $nearest} {
            incr index
            continue
        }
        set name ${prefix}_[incr ::clone_count]
        set twin [odb::dbInst_create $block $master $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType [$net getSigType]
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            set twin_pin [$twin findITerm [[$iterm getMTerm] getName]]
            if {[$iterm getMTerm] eq [$output getMTerm]} {
                $twin_pin connect $twin_net
            } else {
                $twin_pin connect $pin_net
            }
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $twin_net
        }
        if {$beside_driver} {
            $twin setLocation {*}[$driver getLocation]
        } else {
            lassign [group_centre $group] gx gy
            $twin setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - [$master getHeight] / 2}]
        }
        $twin setPlacementStatus PLACED
        lappend created $twin
        incr index
    }
    return $created
}
set ::clone_count 0
