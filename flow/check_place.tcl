# Skalica-RUA placed-design checks

source [file join [file dirname [info script]] common.tcl]

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

# Read the constraints into a fresh session and count the warnings they raise
# A warning while reading the SDC means an object that matches nothing.
read_libraries
read_db $build_dir/3_1_global.odb
set sdc_log $build_dir/reports/3_1_global_sdc.log
file mkdir $build_dir/reports
log_begin $sdc_log
read_sdc $::env(PROJECT_ROOT)/constraints/rua_func.sdc
log_end
set sdc_text [exec cat $sdc_log]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $sdc_text]
if {$sdc_warnings > 0} {
    fail "the SDC raises $sdc_warnings warnings (objects that match nothing), see $sdc_log"
} else {
    puts "pass  the SDC reads without a warning"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint constrained, no unclocked register, no loop
# The first flop of each chain takes SI straight from its scan_in port, which
# functional mode bounds by set_max_delay alone and shift mode times, so those
# SI pins are the only endpoints that may stay unconstrained here.
set setup_log $build_dir/reports/3_1_global_check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set problems 0
foreach line [split [exec cat $setup_log] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
        continue
    }
    if {[string match */SI $line]} {
        set sources [get_full_name [get_fanin -to [get_pins $line] -startpoints_only]]
        set from_scan 1
        foreach source $sources {
            if {![string match scan_in* $source]} {
                set from_scan 0
            }
        }
        if {$from_scan && [llength $sources] > 0} {
            continue
        }
    }
    incr problems
    if {$problems <= 20} {
        puts "  $line"
    }
}
if {$problems > 0} {
    fail "check_setup reports $problems problems, see $setup_log"
} else {
    puts "pass  check_setup is clean but for the scan_in SI pins"
}

# Macros placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [macros] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checked [expr {[llength $boxes] / 2}] macros"
if {[llength $boxes] != 20} {
    fail "expected ten macros, found [expr {[llength $boxes] / 2}]"
}

# Every supply pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins are unconnected"
} else {
    puts "pass  every supply pin is on a supply net"
}

# Legal placement of the standard cells
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
} else {
    puts "pass  check_placement is clean"
}

if {$failures > 0} {
    puts "placed-design check: $failures failed"
    exit 1
}
puts "placed-design check: all passed"
