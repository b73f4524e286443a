# Skalica-RUA flat port timing for the check of the views

set build_dir $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set reports $::env(VIEWS_CHECK_DIR)
source $build_dir/flow_vars.tcl
set start [clock seconds]
file mkdir $reports

proc note {text} {
    puts "check views: $text ([expr {[clock seconds] - $::start}] s)"
}

# Read one corner of the flat layout
set library_variable [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($library_variable) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $build_dir/6_final.odb
read_spef $views/rua.spef
note "flat layout read at $corner"

# List the placed pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $reports/pins_$corner.tsv w]
puts $out [format "# die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
puts $out [join {pin direction layer x1 y1 x2 y2 edge} \t]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edges {}
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            set row [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
            foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                lappend row [format %.3f [expr {double($value) / $dbu}]]
            }
            lappend row [expr {[llength $edges] ? [join $edges ,] : "inside"}]
            puts $out [join $row \t]
        }
    }
}
close $out

# Read the functional constraints as the chip sees the block
# The clock ports lose their driving cell, since the chip's clock tree ends
# at the pin, and the derates are set to one, since the chip applies its own.
set clock_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk cfg_clk}
set in [open $views/rua_func.sdc]
set text [read $in]
close $in
set kept {}
foreach line [split $text \n] {
    if {[regexp {^set_driving_cell } $line]} {
        set clock_line 0
        foreach port $clock_ports {
            if {[string first "\{$port\}" $line] >= 0} {
                set clock_line 1
            }
        }
        if {$clock_line} {
            continue
        }
    }
    lappend kept $line
}
set sdc $reports/flat_$corner.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out
read_sdc $sdc
foreach port $clock_ports {
    if {[llength [get_clocks -quiet $port]] != 1} {
        error "no clock $port in [file tail $sdc]"
    }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeregfile_128x64]

# Keep the worst figure of each arc
set figures {}
proc keep {kind port clock edge value} {
    set key [list $kind $port $clock $edge]
    if {![dict exists $::figures $key] || [dict get $::figures $key] < $value} {
        dict set ::figures $key $value
    }
}

proc edge_name {mark} {
    return [dict get {^ rise v fall} $mark]
}

# Measure setup and hold at every lane, router and register input
# A margin is the data delay from the pin less the clock delay to the capture
# flop, plus the flop's own setup or hold time, as the Liberty defines it.
set inputs [get_ports {rx_data* rtr_credit cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 8]
        if {![llength $ends]} {
            error "no $side path from $name"
        }
        foreach path_end $ends {
            if {![$path_end is_check]} {
                continue
            }
            set start_path [[$path_end path] start_path]
            set data [expr {1e12 * ([$path_end data_arrival_time] - [$start_path arrival])}]
            set clock [expr {1e12 * [$path_end target_clk_delay]}]
            set check [expr {1e12 * [$path_end margin]}]
            set edge [edge_name [[$path_end target_clk_edge] transition]]
            set capture [get_name [$path_end target_clk]]
            if {$side eq "max"} {
                keep setup $name $capture $edge [expr {$data - $clock + $check}]
            } else {
                keep hold $name $capture $edge [expr {$clock - $data + $check}]
            }
        }
    }
}
note "[llength $inputs] inputs measured"

# Measure clock to output at every router and register output
# The delay counts from the clock's edge at its pin, into the 5 fF load.
set outputs [get_ports {rtr_valid rtr_head rtr_data[*] cfg_ack cfg_rdata[*]}]
foreach port $outputs {
    set name [get_full_name $port]
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 8]
    if {![llength $ends]} {
        error "no path to $name"
    }
    foreach path_end $ends {
        if {![$path_end is_output_delay]} {
            continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> launch mark]} {
            error "unreadable path tag [[$path_end path] tag] at $name"
        }
        set edge [edge_name $mark]
        set edge_time [[sta::find_clock $launch] time $edge]
        keep clock_to_output $name $launch $edge [expr {1e12 * ([$path_end data_arrival_time] - $edge_time)}]
    }
}
note "[llength $outputs] outputs measured"

# Write the figures
set out [open $reports/flat_$corner.tsv w]
puts $out [join {kind port clock edge ps} \t]
dict for {key value} $figures {
    puts $out [join [concat $key [format %.2f $value]] \t]
}
close $out
note "[dict size $figures] arcs written to flat_$corner.tsv"
