# Skalica-RUA layout views

set build_dir $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
source $build_dir/flow_vars.tcl
set start [clock seconds]
file mkdir $views

proc note {text} {
    puts "views: $text ([expr {[clock seconds] - $::start}] s)"
}

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the physical-only masters
# Fill, decap, well taps and end caps carry no logic. Tie cells stay in both
# netlists, since their outputs hold logic inputs.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [regexp {^(DECAP|TAPCELL|FILLER)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

# Write both netlists
write_verilog -remove_cells $physical $views/rua.v.tmp
file rename -force $views/rua.v.tmp $views/rua.v
note "rua.v written without [llength $physical] physical-only masters"
write_verilog -include_pwr_gnd $views/rua_physical.v.tmp
file rename -force $views/rua_physical.v.tmp $views/rua_physical.v
note "rua_physical.v written with every instance and the supply pins"

# Write the abstract
# write_abstract_lef stops its obstructions at the last row, lists the
# implant layers among them and covers the pins. The obstructions are
# replaced by the whole outline on every routing layer, less each pin shape
# and its spacing, so that nothing of the chip routes over the block.
write_abstract_lef -bloat_occupied_layers $views/rua.lef.raw
note "abstract written"

set in [open $views/rua.lef.raw]
set lines [split [read $in] \n]
close $in

# Collect the pin shapes by layer
set holes {}
set pin ""
set layer ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
        continue
    }
    if {$pin eq ""} {
        continue
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict lappend holes $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
}

# Cut the outline into slabs between hole edges, less the holes
proc outline_less {die boxes gap} {
    lassign $die left bottom right top
    set grown [lmap box $boxes {
        lassign $box x1 y1 x2 y2
        list [expr {max($left, $x1 - $gap)}] [expr {max($bottom, $y1 - $gap)}] \
            [expr {min($right, $x2 + $gap)}] [expr {min($top, $y2 + $gap)}]
    }]
    set cuts [list $left $right]
    foreach box $grown {
        lappend cuts [lindex $box 0] [lindex $box 2]
    }
    set cuts [lsort -integer -unique $cuts]
    set rects {}
    foreach x1 [lrange $cuts 0 end-1] x2 [lrange $cuts 1 end] {
        set spans {}
        foreach box $grown {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $bx2 >= $x2} {
                lappend spans [list $by1 $by2]
            }
        }
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} {
                lappend rects [list $x1 $y $x2 $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $top} {
            lappend rects [list $x1 $y $x2 $top]
        }
    }

    # Join neighbouring slabs with the same span
    set joined {}
    foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
        lassign $rect x1 y1 x2 y2
        set key $y1,$y2
        if {[dict exists $joined $key]} {
            set last [lindex [dict get $joined $key] end]
            if {[lindex $last 2] == $x1} {
                dict set joined $key [lreplace [dict get $joined $key] end end \
                    [list [lindex $last 0] $y1 $x2 $y2]]
                continue
            }
        }
        dict lappend joined $key $rect
    }
    return [concat {*}[dict values $joined]]
}

set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set obstruction [list "  OBS"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        break
    }
    set name [$layer getName]
    set boxes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    lappend obstruction "    LAYER $name ;"
    foreach rect [outline_less $outline $boxes [$layer getSpacing]] {
        lappend obstruction "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}] { }] ;"
    }
}
lappend obstruction "  END"

# Replace the obstructions
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
    error "no obstructions in the abstract"
}
set out [open $views/rua.lef.tmp w]
puts -nonewline $out [join [concat [lrange $lines 0 $first-1] $obstruction [lrange $lines $last+1 end]] \n]
close $out
file rename -force $views/rua.lef.tmp $views/rua.lef
file delete $views/rua.lef.raw
note "rua.lef written, [llength [dict keys $holes]] pin layers cut out of the obstructions"

# Extract parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Cut resistances are the platform's, as sign-off sets them.
set in [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $in] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
        [$tech findLayer $via] setResistance [expr {1000.0 * $kilohms}]
    }
}
close $in
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/rua.spef.tmp
file rename -force $views/rua.spef.tmp $views/rua.spef
note "rua.spef written"
