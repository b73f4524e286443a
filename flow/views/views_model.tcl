# Skalica-RUA timing model

set build_dir $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
source $build_dir/flow_vars.tcl
set start [clock seconds]

proc note {text} {
    puts "views: $text ([expr {[clock seconds] - $::start}] s)"
}

# Read one corner only
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output. The macro's library is in ns and goes last, so that the
# first library read sets ps as the time unit.
set library_variable [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($library_variable) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $build_dir/6_final.odb
read_spef $views/rua.spef
read_sdc $views/rua_func_model.sdc
note "design, parasitics and constraints read at $corner"

# Write the model
# write_timing_model sets the port delays, loads and derates aside, so the
# arcs hold neither the 5% derates nor the clock uncertainty.
set name rua_func_$corner
write_timing_model -library_name $name -cell_name rua $views/$name.raw
note "model written"

# Mend the cell header and the supply pins
# write_timing_model gives the area of the cells without a semicolon, where a
# hard block takes its outline, and lists VDD and VSS as plain inputs. They
# become supply pins at the corner's voltage.
set in [open $views/$name.raw]
set text [read $in]
close $in
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
if {![regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f;\n" $area] text]} {
    error "no cell area in the model"
}
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text -> voltage]} {
    error "no nominal voltage in the model"
}
regsub {\n  nom_voltage +: [0-9.]+;\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set plain "\n    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set supply_pin "\n    pg_pin($supply) {\n      pg_type : $type;\n      voltage_name : $supply;\n    }\n"
    if {[string first $plain $text] < 0} {
        error "no plain pin $supply in the model"
    }
    set text [string map [list $plain $supply_pin] $text]
}
set out [open $views/$name.lib.tmp w]
puts -nonewline $out $text
close $out
file rename -force $views/$name.lib.tmp $views/$name.lib
file delete $views/$name.raw
note "$name.lib written, $voltage V"
