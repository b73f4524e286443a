# Skalica-RUA lane capture report

# Run in OpenROAD, the script measures one corner into lane_CORNER.tsv. Run
# in tclsh with the report folder as argument, it joins the corners into the
# lane report.
set lanes {0 1 2 3}
set pin_limit [expr {[info exists ::env(LANE_PIN_LIMIT)] ? $::env(LANE_PIN_LIMIT) : 100}]
set skew_limit [expr {[info exists ::env(LANE_SKEW_LIMIT)] ? $::env(LANE_SKEW_LIMIT) : 40}]
set columns {lane edge port flop setup hold pin_to_d pin_to_clk pin_to_clk_early skew_setup skew_hold}

proc result {out name value relation limit} {
    set verdict [expr {[expr "$value $relation $limit"] ? "PASS" : "FAIL"}]
    set line [format "result %s %.1f ps %s %s %s" $name $value $relation $limit $verdict]
    puts $out $line
    puts $line
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

if {[info exists ::argv] && [llength $::argv] == 1} {
    set reports [lindex $::argv 0]

    # Read the measured corners
    set corners {}
    foreach corner {ss ff} {
        set file $reports/lane_$corner.tsv
        if {![file exists $file]} {
            puts "lane report: no measurement at $corner"
            continue
        }
        lappend corners $corner
        set in [open $file]
        while {[gets $in line] >= 0} {
            if {[regexp {^# (\w+) (.*)$} $line -> key value]} {
                set header($key) $value
            } elseif {![string match lane* $line]} {
                set row [split $line \t]
                if {[llength $row] != [llength $columns]} {
                    error "$file: unreadable line '$line'"
                }
                lappend rows($corner) $row
            }
        }
        close $in
    }
    if {![llength $corners]} {
        error "no lane measurement in $reports"
    }

    set report $reports/lane_report.txt
    set out [open $report w]
    set corner_names {ss SS ff FF}
    puts $out "Skalica-RUA lane capture report"
    puts $out ""
    puts $out "Each lane k is captured at the pins by one rising-edge and one falling-edge flop"
    puts $out "per bit of rx_data<k>, both clocked by rx_clk<k>. Times are in ps, with"
    puts $out "propagated clocks, the functional constraints and their 5% derates."
    puts $out ""
    puts $out "  Database    $header(database)"
    puts $out "  Parasitics  $header(parasitics)"
    puts $out "  Corners     [join [lmap corner $corners {dict get $corner_names $corner}] {, }]"

    # Tabulate the worst slack by lane and edge
    puts $out ""
    puts $out "Worst slack by lane and edge"
    puts $out ""
    set heading [format "  %-4s %-8s %5s" lane edge flops]
    foreach corner $corners {
        set name [dict get $corner_names $corner]
        append heading [format " %9s %9s" "setup $name" "hold $name"]
    }
    puts $out $heading
    foreach lane $lanes {
        foreach edge {rise fall} {
            set line ""
            foreach corner $corners {
                set setup {}
                set hold {}
                foreach row $rows($corner) {
                    lassign $row row_lane row_edge
                    if {$row_lane == $lane && $row_edge eq $edge} {
                        lappend setup [lindex $row 4]
                        lappend hold [lindex $row 5]
                    }
                }
                if {![llength $setup]} {
                    error "lane $lane has no $edge-edge capture flop at $corner"
                }
                append line [format " %9.1f %9.1f" [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
            }
            puts $out [format "  %-4s %-8s %5d" $lane [dict get {rise rising fall falling} $edge] [llength $setup]]$line
        }
    }

    # Tabulate each lane's skew
    puts $out ""
    puts $out "Lane skew: spread of data arrival at D minus clock arrival at CLK over the"
    puts $out "lane's capture flops. The setup view takes late data and early clocks, the"
    puts $out "hold view early data and late clocks. The budget is $skew_limit ps."
    puts $out ""
    set heading [format "  %-4s" lane]
    foreach corner $corners {
        set name [dict get $corner_names $corner]
        append heading [format " %12s %12s" "$name setup" "$name hold"]
    }
    puts $out $heading
    foreach lane $lanes {
        set line [format "  %-4s" $lane]
        foreach corner $corners {
            foreach column {9 10} {
                set values {}
                foreach row $rows($corner) {
                    if {[lindex $row 0] == $lane} {
                        lappend values [lindex $row $column]
                    }
                }
                set skew($lane,$corner,$column) [spread $values]
                append line [format " %12.1f" $skew($lane,$corner,$column)]
            }
        }
        puts $out $line
    }

    # Tabulate the pin to capture flop delay
    if {"ss" in $corners} {
        puts $out ""
        puts $out "Pin to capture flop at SS: the late delay from the rx_data pin to the flop's"
        puts $out "D pin. The limit is $pin_limit ps."
        puts $out ""
        puts $out [format "  %-4s %8s  %s" lane worst "capture flop"]
        foreach lane $lanes {
            set worst {}
            foreach row $rows(ss) {
                if {[lindex $row 0] == $lane && ($worst eq "" || [lindex $row 6] > [lindex $worst 6])} {
                    set worst $row
                }
            }
            set pin_delay($lane) [lindex $worst 6]
            puts $out [format "  %-4s %8.1f  %s" $lane [lindex $worst 6] [lindex $worst 3]]
        }

        # Tabulate the clock pin to capture flop delay
        # The specification gives the 100 ps with the lane clocks, so the
        # clock path from rx_clk<k> to each capture flop's CLK is held to it
        # as well as the data path.
        puts $out ""
        puts $out "Clock pin to capture flop at SS: the late arrival at the flop's CLK pin from"
        puts $out "the rx_clk pin, as the hold view times it. The limit is $pin_limit ps. The early"
        puts $out "arrival of the same flop, as the setup view times it, is given beside it."
        puts $out ""
        puts $out [format "  %-4s %8s %8s  %s" lane late early "capture flop"]
        foreach lane $lanes {
            set worst {}
            foreach row $rows(ss) {
                if {[lindex $row 0] == $lane && ($worst eq "" || [lindex $row 7] > [lindex $worst 7])} {
                    set worst $row
                }
            }
            set clock_delay($lane) [lindex $worst 7]
            puts $out [format "  %-4s %8.1f %8.1f  %s" $lane [lindex $worst 7] [lindex $worst 8] [lindex $worst 3]]
        }
    }

    # List every capture flop
    foreach corner $corners {
        puts $out ""
        puts $out "Capture flops at [dict get $corner_names $corner]: slack, late delay from the data pin to D, late"
        puts $out "and early clock arrival at CLK, and data minus clock in both views"
        puts $out ""
        puts $out [format "  %-4s %-4s %-13s %7s %7s %8s %9s %9s %8s %8s  %s" \
            lane edge pin setup hold data "clk late" "clk early" "d-c set" "d-c hold" flop]
        foreach row [lsort -dictionary -index 2 [lsort -index 1 -decreasing $rows($corner)]] {
            lassign $row lane edge port flop setup hold pin_to_d pin_to_clk pin_to_clk_early skew_setup skew_hold
            puts $out [format "  %-4s %-4s %-13s %7.1f %7.1f %8.1f %9.1f %9.1f %8.1f %8.1f  %s" \
                $lane $edge $port $setup $hold $pin_to_d $pin_to_clk $pin_to_clk_early $skew_setup $skew_hold $flop]
        }
    }

    # Judge each lane
    puts $out ""
    puts $out "Results"
    puts $out ""
    foreach corner $corners {
        foreach lane $lanes {
            set setup {}
            set hold {}
            foreach row $rows($corner) {
                if {[lindex $row 0] == $lane} {
                    lappend setup [lindex $row 4]
                    lappend hold [lindex $row 5]
                }
            }
            result $out lane$lane.setup.$corner [tcl::mathfunc::min {*}$setup] >= 0
            result $out lane$lane.hold.$corner [tcl::mathfunc::min {*}$hold] >= 0
            result $out lane$lane.skew.$corner [expr {max($skew($lane,$corner,9), $skew($lane,$corner,10))}] <= $skew_limit
            if {$corner eq "ss"} {
                result $out lane$lane.pin_to_flop.ss $pin_delay($lane) <= $pin_limit
                result $out lane$lane.clock_to_flop.ss $clock_delay($lane) <= $pin_limit
            }
        }
    }
    close $out
    puts "lane report: written to $report"
    exit 0
}

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/rua/6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$root/build/rua/final.spef"}]
set flow_vars [expr {[info exists ::env(CHECK_VARS)] ? $::env(CHECK_VARS) : "[file dirname $database]/flow_vars.tcl"}]
set corner $::env(CHECK_CORNER)
set reports $::env(CHECK_DIR)
set start [clock seconds]
file mkdir $reports

# Read the corner's libraries
# Only one corner is loaded, because OpenSTA mixes the latencies of several.
# The macro's library is in ns and goes last, so that the first library read
# sets ps as the time unit.
source $flow_vars
set library_variable [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach library [concat $::env($library_variable) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $database
puts "lane report: $database at $corner"

# Check that every cell the netlist uses has a timing model
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
    if {[sta::find_liberty_cell $name] ne "NULL"} {
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    lappend missing $name
}
if {[llength $missing]} {
    error "no timing model in $library_variable for [join $missing {, }]"
}

# Read the extracted parasitics, or estimate them from the placement
if {$parasitics ne ""} {
    puts "lane report: reading $parasitics"
    read_spef $parasitics
    set source_label $parasitics
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source_label "placement estimates"
}

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $root/constraints/rua_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        error "[sta::get_name $clock] is not propagated"
    }
}

# Time every capture flop
# A capture flop is a register of the lane's own clock whose data pin is
# reached from one of the lane's data pins. Delays from the pins are taken
# from the worst path, so they carry the derates. A setup check times the
# capture clock with the early derate and a hold check with the late one, so
# the late arrival at CLK is taken from the hold view.
set rows {}
foreach lane $lanes {
    set clock rx_clk$lane
    set data_pins {}
    foreach pin [sta::all_registers -clock [get_clocks $clock] -data_pins] {
        dict set data_pins $pin 1
    }
    set clock_pins {}
    foreach pin [sta::all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set clock_pins [$pin instance] $pin
    }
    foreach port [get_ports "rx_data$lane\[*\]"] {
        set port_name [get_full_name $port]
        set edges {}
        foreach pin [sta::get_fanout -from $port -endpoints_only -flat] {
            if {![dict exists $data_pins $pin]} {
                error "$port_name reaches [get_full_name $pin], which is not a data pin of a $clock register"
            }
            set flop [$pin instance]
            set edge [::clock_arrival::active_edge [lindex [[dict get $clock_pins $flop] vertices] 0]]
            lappend edges $edge
            set row [list $lane $edge $port_name [get_full_name $flop]]
            set views {}
            foreach side {max min} {
                set path_end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path_end eq ""} {
                    error "no $side path ends at [get_full_name $pin]"
                }
                set start_path [[$path_end path] start_path]
                if {[get_full_name [$start_path pin]] ne $port_name || [sta::get_name [$path_end target_clk]] ne $clock} {
                    error "the $side path to [get_full_name $pin] is not from $port_name on $clock"
                }
                set data_delay [expr {1e12 * ([$path_end data_arrival_time] - [$start_path arrival])}]
                set clock_delay [expr {1e12 * [$path_end target_clk_delay]}]
                dict set views $side [list [expr {1e12 * [$path_end slack]}] $data_delay $clock_delay]
            }
            lassign [dict get $views max] setup setup_data setup_clock
            lassign [dict get $views min] hold hold_data hold_clock
            foreach value [list $setup $hold $setup_data $hold_clock $setup_clock \
                [expr {$setup_data - $setup_clock}] [expr {$hold_data - $hold_clock}]] {
                lappend row [format %.1f $value]
            }
            lappend rows $row
        }
        if {[lsort $edges] ne {fall rise}} {
            error "$port_name is captured on edges '$edges', not once on each"
        }
    }
}

# Write the measurement
set file $reports/lane_$corner.tsv
set out [open $file w]
puts $out "# database $database"
puts $out "# parasitics $source_label"
puts $out [join $columns \t]
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "lane report: [llength $rows] capture flops at $corner written to $file in [expr {[clock seconds] - $start}] s"
