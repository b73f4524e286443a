# Skalica-RUA SLVT share

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/rua/6_final.odb"}]
set reports $::env(CHECK_DIR)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32}]
file mkdir $reports
read_db $database
puts "SLVT share: $database"

# Count standard cells by threshold flavour
# Fill, taps, decaps and the other cells without logic are left out, and so
# are the macros.
set physical {}
set flavours {}
set area {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr physical "$name (macro)"
        continue
    }
    if {[$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr physical "$name ([$master getType])"
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
        set flavour other
    }
    dict incr flavours $flavour
    dict set area $flavour [expr {[dict exists $area $flavour] ? [dict get $area $flavour] : 0.0}]
    dict set area $flavour [expr {[dict get $area $flavour] + [$master getWidth] * [$master getHeight]}]
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
    error "no standard cells in $database"
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]

# Write the report
set report $reports/slvt_share.txt
set out [open $report w]
puts $out "Standard cells by threshold flavour (master name suffix)"
puts $out "database $database"
puts $out ""
puts $out [format "  %-8s %8s %7s %8s" flavour cells share "area"]
set labels {L LVT SL SLVT R RVT}
foreach flavour [lsort [dict keys $flavours]] {
    set label [expr {[dict exists $labels $flavour] ? [dict get $labels $flavour] : $flavour}]
    puts $out [format "  %-8s %8d %6.1f%% %7.1f%%" $label [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / $cells}] [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}
puts $out [format "  %-8s %8d" total $cells]
puts $out ""
puts $out "Left out"
dict for {name count} $physical {
    puts $out [format "  %8d  %s" $count $name]
}
puts $out ""
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
set line [format "result slvt.share %.1f %% <= %s %s" $share $limit $verdict]
puts $out $line
close $out
puts [exec cat $report]
