# Skalica-RUA constraints of the final layout

set build_dir $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
source $build_dir/flow_vars.tcl
set root [file normalize [file join [file dirname [info script]] ../..]]
set start [clock seconds]

proc note {text} {
    puts "views: $text ([expr {[clock seconds] - $::start}] s)"
}

# Read both corners with the extracted parasitics
# The port budgets are taken from a register near the clock's mean arrival
# at every corner, so the reference pins are chosen with both corners loaded.
define_corners slow fast
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $library
}
read_db $build_dir/6_final.odb
read_spef -corner slow $views/rua.spef
read_spef -corner fast $views/rua.spef
note "design and parasitics read"

# Write the mode's constraints as resolved on the layout
set ::clock_tree_built 1
read_sdc $root/constraints/rua_$mode.sdc
write_sdc -no_timestamp $views/rua_$mode.sdc.tmp
file rename -force $views/rua_$mode.sdc.tmp $views/rua_$mode.sdc
note "rua_$mode.sdc written"

# Write the copy for the timing model
# write_timing_model adds a clock port's driving cell to every arc of that
# clock, which the chip's own clock tree already covers, so the copy leaves
# the driving cell off every clock port.
if {[info exists ::env(VIEWS_MODEL_SDC)]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set in [open $views/rua_$mode.sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $in] \n] {
        if {[regexp {^set_driving_cell .*\[get_ports \{?([^\}\]]+)\}?\]$} $line -> port]
            && $port in $clock_ports} {
            incr dropped
            continue
        }
        if {[string match set_driving_cell* $line]} {
            foreach port $clock_ports {
                if {[string first "\{$port\}" $line] >= 0} {
                    error "cannot take the driving cell off $port: $line"
                }
            }
        }
        lappend kept $line
    }
    close $in
    if {$dropped != [llength $clock_ports]} {
        error "found $dropped driving cells on [llength $clock_ports] clock ports"
    }
    set out [open $::env(VIEWS_MODEL_SDC).tmp w]
    puts -nonewline $out [join $kept \n]
    close $out
    file rename -force $::env(VIEWS_MODEL_SDC).tmp $::env(VIEWS_MODEL_SDC)
    note "[file tail $::env(VIEWS_MODEL_SDC)] written without the driving cells of [join $clock_ports {, }]"
}
