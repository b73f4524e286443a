# Skalica-RUA clock tree report

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/rua/6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$root/build/rua/final.spef"}]
set flow_vars [expr {[info exists ::env(CHECK_VARS)] ? $::env(CHECK_VARS) : "[file dirname $database]/flow_vars.tcl"}]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set reports $::env(CHECK_DIR)
set insertion_limit [expr {[info exists ::env(CORE_INSERTION_LIMIT)] ? $::env(CORE_INSERTION_LIMIT) : 350}]
set skew_limit [expr {[info exists ::env(CORE_SKEW_LIMIT)] ? $::env(CORE_SKEW_LIMIT) : 80}]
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
puts "clock report: $database at $corner, $mode mode"

# Check that every cell the netlist uses has a timing model
# Taps, fill and decaps have none and carry no clock.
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
# Clock wires are estimated on M5, as the clock tree stage does.
if {$parasitics ne ""} {
    puts "clock report: reading $parasitics"
    read_spef $parasitics
    set source_label $parasitics
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source_label "placement estimates"
}

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $root/constraints/rua_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        error "[sta::get_name $clock] is not propagated"
    }
}

# Find the macro clock pins
# A write clock pin has only setup and hold checks, so it is not counted as
# a register pin. Both macro ports capture on the rising edge.
set macro_pins {}
foreach name [::clock_arrival::macros] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $name" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[[[sta::sta_to_db_pin $pin] getMTerm] getSigType] eq "CLOCK"} {
                dict set macro_pins $pin 1
            }
        }
    }
}

# Collect the arrival at every register and macro clock pin
# The latency of each pin is taken midway between its early and late arrival.
# Pins that no clock edge reaches are returned as well.
proc measure {} {
    set latencies [::clock_arrival::latencies]
    set reached {}
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            dict set reached $pin 1
        }
    }
    set unreached {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![dict exists $reached $pin] && ![dict exists $::macro_pins $pin]
            && [::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
            lappend unreached $pin
        }
    }
    foreach pin [dict keys $::macro_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict size $arrivals]} {
            lappend unreached $pin
        }
        dict for {clock corners} $arrivals {
            dict set latencies $clock $pin $corners
        }
    }
    return [list $latencies $unreached]
}
lassign [measure] latencies unreached

# Free scan_en if pins are left without a clock
# The library clock gate carries its rising arc without a condition, and
# OpenSTA disables such an arc while a conditional arc of the gate is held on
# by a constant. With scan_en at 1 no rising edge passes a clock gate, so the
# tree is measured again with scan_en free, since the gate passes the clock
# either way.
set constrained_unreached $unreached
if {[llength $unreached]} {
    puts "clock report: [llength $unreached] clock pins get no active edge as constrained, measuring with scan_en free"
    unset_case_analysis [get_ports scan_en]
    lassign [measure] latencies unreached
}

# Tabulate each clock
set report $reports/clock_${corner}_${mode}.txt
set out [open $report w]
puts $out "Clock arrival at register and macro clock pins, $corner corner, $mode mode"
puts $out "database $database"
puts $out "parasitics $source_label"
if {[llength $constrained_unreached]} {
    puts $out ""
    puts $out "As constrained, [llength $constrained_unreached] register and macro clock pins get no active clock edge,"
    puts $out "so the figures below are measured with scan_en free. With scan_en at 1, OpenSTA"
    puts $out "passes no rising edge through a clock gate. Pins without a clock, for example:"
    foreach pin [lrange $constrained_unreached 0 4] {
        puts $out "  [get_full_name $pin]"
    }
}
if {[llength $unreached]} {
    puts $out ""
    puts $out "[llength $unreached] clock pins get no active clock edge even with scan_en free:"
    foreach pin [lrange $unreached 0 9] {
        puts $out "  [get_full_name $pin]"
    }
}
puts $out ""
puts $out [format "%-10s %7s %7s %8s %8s %8s %8s" clock sinks macros min_ps max_ps mean_ps skew_ps]
set figures {}
foreach clock [all_clocks] {
    set name [sta::get_name $clock]
    if {![dict exists $latencies $name]} {
        error "$name reaches no register"
    }
    set times {}
    set macros 0
    dict for {pin corners} [dict get $latencies $name] {
        lappend times [list [expr {1e12 * [dict get $corners $corner]}] $pin]
        incr macros [dict exists $macro_pins $pin]
    }
    set times [lsort -real -index 0 $times]
    set low [lindex $times 0 0]
    set high [lindex $times end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
    puts $out [format "%-10s %7d %7d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $macros $low $high $mean [expr {$high - $low}]]
    dict set figures $name [list $low $high $times]
}

# List the earliest and latest core sinks
lassign [dict get $figures core_clk] low high times
foreach {label range} {earliest {0 9} latest {end-9 end}} {
    puts $out ""
    puts $out "core_clk, $label sinks (ps)"
    foreach time [lrange $times {*}$range] {
        puts $out [format "  %8.1f  %s" [lindex $time 0] [get_full_name [lindex $time 1]]]
    }
}

# Judge the trees
proc result {out name value unit limit} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts $out [format "result %s %s %s <= %s %s" $name $value $unit $limit $verdict]
}
puts $out ""
result $out clock.unreached.$corner.$mode [llength $unreached] pins 0
result $out core_clk.insertion.$corner.$mode [format %.1f $high] ps $insertion_limit
result $out core_clk.skew.$corner.$mode [format %.1f [expr {$high - $low}]] ps $skew_limit
close $out
puts [exec cat $report]
puts "clock report: done in [expr {[clock seconds] - $start}] s"
