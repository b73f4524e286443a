#!/bin/bash
# Scan shift simulation of a placed or final database
set -euo pipefail

odb=$(realpath "${1:-build/rua/3_place.odb}")
cd "$(dirname "$0")/.."
out=build/scan_shift
mkdir -p "$out"
start=$(date +%s)

# Write the netlist and trace the chains
# A chain is followed from its scan_in port through repeaters and SI pins to a
# scan_out port. Each QN stage and each inverter on the way flips the data.
echo "scan shift: writing the netlist and tracing chains from $odb"
cat > "$out/chains.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]
}

proc next_stages {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [list port [$port getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[is_repeater $inst]} {
                set flip [string match INV* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$inverted ^ $flip}]
                    }
                }
            }
        }
    }
    return $found
}

# Leave out taps, fill and decaps
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(SCAN_OUT)/rua_netlist.v

# Follow each chain and record its stitched length, traced length and polarity
set table [open $::env(SCAN_OUT)/chains.txt w]
for {set chain 0} {$chain < 13} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set falling 0
    set inverters 0
    set rising_seen 0
    while 1 {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            error "chain $chain: flop $length drives [llength $stages] scan inputs"
        }
        lassign [lindex $stages 0] kind target inverted
        incr inverters $inverted
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                error "chain $chain ends at $target"
            }
            break
        }
        incr length
        if {$length > 100000} {
            error "chain $chain does not end"
        }
        if {[string match SDFL* [[$target getMaster] getName]]} {
            incr falling
            if {$rising_seen} {
                error "chain $chain: falling-edge flop [$target getName] follows a rising-edge one"
            }
        } else {
            set rising_seen 1
        }
        set net [[$target findITerm QN] getNet]
    }
    set stitched [odb::dbIntProperty_find $block scan_chain_${chain}_length]
    if {$stitched eq "NULL"} {
        error "the database records no length for chain $chain"
    }
    puts "chain $chain: stitched [$stitched getValue], traced $length ($falling falling-edge), $inverters inverters"
    puts $table "$chain [$stitched getValue] $length [expr {($length + $inverters) % 2}]"
}
close $table
EOF
SCAN_ODB=$odb SCAN_OUT=$out openroad -exit -no_init -threads 2 "$out/chains.tcl" > "$out/chains.log" 2>&1 || {
    tail -20 "$out/chains.log"
    echo "scan shift: FAILED tracing the chains"
    exit 1
}
grep -E '^(leaving out|chain )' "$out/chains.log"

# Build cell models from the Liberty files
# read_liberty leaves out the clock gate, which has a model of its own.
libs=""
for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=" $(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_{LVT,SLVT}_SS_nldm_*.lib*)"
done
echo "scan shift: building cell models from the slow-corner Liberty files"
script=""
for lib in $libs; do
    script+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
done
yosys -q -p "$script write_verilog -noattr $out/asap7_cells.v" > "$out/models.log" 2>&1

# Check that every master has a model
models="$out/asap7_cells.v tb/models/fakeregfile_128x64.sv $(ls tb/models/ICG*.sv)"
missing=0
for master in $(grep -oE '^ [A-Za-z][A-Za-z0-9_]+ ' "$out/rua_netlist.v" | sort -u); do
    case $master in
        input|output|wire|assign) continue ;;
    esac
    if ! grep -qE "^module $master *\(" $models; then
        echo "scan shift: no model for $master"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "scan shift: FAILED, models missing"
    exit 1
fi

# Build the simulation unless its sources are unchanged
# The C++ is compiled at -O0, which halves the build of the flat netlist and
# still runs the shift in seconds.
sources="$models $out/rua_netlist.v tb/rua_scan_tb.sv"
stamp=$(cat $sources | sha1sum | cut -d' ' -f1)
if [ -x "$out/obj/Vrua_scan_tb" ] && [ "$(cat "$out/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "scan shift: netlist and bench unchanged, reusing the build"
else
    echo "scan shift: building with Verilator (about 4 minutes)"
    rm -rf "$out/obj"
    verilator --binary --timing -j 2 --build-jobs 2 -MAKEFLAGS OPT_FAST=-O0 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module rua_scan_tb -Mdir "$out/obj" $sources > "$out/build.log" 2>&1 || {
        tail -20 "$out/build.log"
        echo "scan shift: FAILED to build"
        exit 1
    }
    echo "$stamp" > "$out/obj/stamp"
fi

# Shift every chain
echo "scan shift: running"
"$out/obj/Vrua_scan_tb" +chains="$out/chains.txt" | tee "$out/sim.log"
echo "scan shift: took $(( $(date +%s) - start )) s"
if ! grep -q "scan shift: all 13 chains passed" "$out/sim.log"; then
    echo "scan shift: FAILED"
    exit 1
fi
echo "scan shift: PASS"
