#!/bin/bash
# Project sign-off checks on a layout
set -uo pipefail

usage() {
    echo "usage: $0 [--out DIR] [--vars FLOW_VARS] [--estimate] [--self-test] [DATABASE [PARASITICS]]"
    exit 2
}

cd "$(dirname "$0")/.."
out=""
database=build/rua/6_final.odb
parasitics=build/rua/final.spef
vars=""
estimate=0
self_test=0
positional=()
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=${2:?}; shift 2 ;;
        --vars) vars=${2:?}; shift 2 ;;
        --estimate) estimate=1; shift ;;
        --self-test) self_test=1; shift ;;
        -*) usage ;;
        *) positional+=("$1"); shift ;;
    esac
done
[ ${#positional[@]} -gt 2 ] && usage
[ ${#positional[@]} -ge 1 ] && database=${positional[0]}
[ ${#positional[@]} -ge 2 ] && parasitics=${positional[1]}
if [ $estimate -eq 1 ] || [ $self_test -eq 1 ]; then
    parasitics=""
fi
if [ -z "$out" ]; then
    out=build/rua/own
    [ $self_test -eq 1 ] && out=build/rua/own/self_test
fi
database=$(realpath -m "$database")
vars=$(realpath -m "${vars:-$(dirname "$database")/flow_vars.tcl}")
[ -n "$parasitics" ] && parasitics=$(realpath -m "$parasitics")
out=$(realpath -m "$out")
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The machine is shared, so every OpenROAD session takes four threads
threads=4
start=$(date +%s)
subject=$database
steps=()
declare -A step_items step_report step_log

note() {
    echo "own checks: $* ($(( $(date +%s) - start )) s)"
}

# Run one step and record the result lines its report must hold
# A step that stops with an error or leaves no report makes its items fail.
run_step() {
    local name=$1 report=$2 items=$3
    shift 3
    local log=$out/$name.log
    steps+=("$name")
    step_items[$name]=$items
    step_report[$name]=$report
    step_log[$name]=$log
    rm -f "$report"
    note "running $name"
    if ! "$@" > "$log" 2>&1; then
        grep -v 'STA-1212' "$log" | tail -5
        note "$name stopped with an error, log in $log"
    fi
}

# Run one OpenROAD step, with any VARIABLE=VALUE after the script added to its environment
openroad_step() {
    local name=$1 report=$2 items=$3 script=$4
    shift 4
    run_step "$name" "$report" "$items" env CHECK_ODB="$database" CHECK_SPEF="$parasitics" \
        CHECK_VARS="$vars" CHECK_DIR="$out" "$@" openroad -exit -no_init -threads $threads "$script"
}

# Print one line per item
summarize() {
    local name item line value unit relation limit verdict
    echo "own checks: results on $subject"
    echo "own checks: parasitics ${parasitics:-estimated from the placement}"
    for name in "${steps[@]}"; do
        for item in ${step_items[$name]}; do
            line=$(awk -v item="$item" '$1 == "result" && $2 == item' "${step_report[$name]}" 2>/dev/null)
            if [ -z "$line" ]; then
                printf '  FAIL  %-28s no result, see %s\n' "$item" "${step_log[$name]}"
                continue
            fi
            if ! [[ $line =~ ^result\ [^\ ]+\ (-?[0-9]+\.?[0-9]*)\ (ps|%|pins)\ (\<=|\>=)\ ([0-9.]+)\ (PASS|FAIL)$ ]]; then
                printf '  FAIL  %-28s unreadable result "%s"\n' "$item" "$line"
                continue
            fi
            value=${BASH_REMATCH[1]}
            unit=${BASH_REMATCH[2]}
            relation=${BASH_REMATCH[3]}
            limit=${BASH_REMATCH[4]}
            verdict=${BASH_REMATCH[5]}
            if ! awk -v value="$value" -v limit="$limit" -v relation="$relation" \
                'BEGIN { exit !(relation == "<=" ? value <= limit : value >= limit) }'; then
                verdict=FAIL
            fi
            printf '  %-4s  %-28s %8s %-4s  %s %s\n' "$verdict" "$item" "$value" "$unit" "$relation" "$limit"
        done
    done
}

for file in "$database" "$vars" ${parasitics:+"$parasitics"}; do
    [ -f "$file" ] || note "$file does not exist, so the checks that need it will fail"
done

if [ $self_test -eq 1 ]; then
    # Make the bad inputs
    # Each is a copy of the database with faults that one check must find.
    # The copies are timed with placement estimates, since extracted
    # parasitics would not describe the change.
    note "self-test on faulty copies of $database"
    subject="faulty copies of $database"
    cat > "$out/bad_inputs.tcl" <<'EOF'
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

# Put a chain of buffers ahead of a pin
proc delay_pin {inst pin count} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set iterm [$inst findITerm $pin]
    set box [$inst getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set name self_test_delay_[incr ::inserted]
        set buffer [odb::dbInst_create $::block $master $name]
        set net [odb::dbNet_create $::block ${name}_net]
        set feed [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    puts "bad input: $count buffers ahead of [$inst getName]/$pin"
}

switch $::env(FAULT) {
    clock {
        delay_pin [find_inst {u_dispatch/stage_data[2]$_DFF_P_}] CLK 8

        # Leave one core register without a clock
        set orphan [find_inst {u_dispatch/stage_data[10]$_DFF_P_}]
        [$orphan findITerm CLK] disconnect
        puts "bad input: [$orphan getName]/CLK disconnected"
    }
    lane {
        delay_pin [find_inst {g_lane[1].u_lane_rx/fall_data[7]$_DFF_N_}] CLK 4
        delay_pin [find_inst {g_lane[3].u_lane_rx/rise_data[9]$_DFF_P_}] D 12

        # Move a lane 2 flop to the far corner of the die
        set flop [find_inst {g_lane[2].u_lane_rx/rise_data[5]$_DFF_P_}]
        set die [$block getDieArea]
        set x [expr {[$die xMax] - 10 * $dbu - [[$flop getMaster] getWidth]}]
        set y [expr {[lindex [$flop getLocation] 1] < [$die yMax] / 2 ? [$die yMax] - 10 * $dbu : 10 * $dbu}]
        $flop setLocation $x $y
        puts "bad input: [$flop getName] moved to [expr {$x / $dbu}] [expr {$y / $dbu}] um"
    }
    slvt {
        # Swap LVT cells to their SLVT twins until 35% are SLVT
        set logic {}
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                continue
            }
            lappend logic $inst
            incr slvt [string match *_SL [$master getName]]
        }
        set swapped 0
        foreach inst $logic {
            if {$slvt >= 0.35 * [llength $logic]} {
                break
            }
            if {[regsub {_L$} [[$inst getMaster] getName] _SL twin]
                && [set master [[ord::get_db] findMaster $twin]] ne "NULL"} {
                $inst swapMaster $master
                incr slvt
                incr swapped
            }
        }
        puts "bad input: $swapped cells swapped to SLVT, $slvt of [llength $logic] in all"
    }
}
write_db $::env(BAD_ODB)
EOF
    for fault in clock lane slvt; do
        note "making the $fault fault"
        if ! FAULT=$fault CHECK_ODB="$database" BAD_ODB="$out/bad_$fault.odb" \
            openroad -exit -no_init -threads $threads "$out/bad_inputs.tcl" > "$out/bad_$fault.log" 2>&1; then
            tail -5 "$out/bad_$fault.log"
            note "could not make the $fault fault"
        fi
        grep '^bad input' "$out/bad_$fault.log"
    done

    # Run each check on its bad input
    openroad_step slvt_bad "$out/slvt_share.txt" slvt.share scripts/slvt_share.tcl \
        CHECK_ODB="$out/bad_slvt.odb"
    openroad_step clock_bad "$out/clock_ss_func.txt" \
        "clock.unreached.ss.func core_clk.insertion.ss.func core_clk.skew.ss.func" \
        scripts/clock_report.tcl CHECK_ODB="$out/bad_clock.odb" CHECK_CORNER=ss CHECK_MODE=func
    rm -f "$out/lane_ff.tsv"
    openroad_step lane_bad_ss "$out/lane_ss.tsv" "" scripts/lane_report.tcl \
        CHECK_ODB="$out/bad_lane.odb" CHECK_CORNER=ss
    run_step lane_bad "$out/lane_report.txt" "lane1.hold.ss lane1.skew.ss lane1.clock_to_flop.ss lane2.pin_to_flop.ss lane3.setup.ss" \
        tclsh scripts/lane_report.tcl "$out"

    # Expect every item to fail on its figure
    summarize > "$out/summary.txt"
    cat "$out/summary.txt"
    items=$(grep -c '^  [A-Z]' "$out/summary.txt")
    failed=$(grep -Ec '^  FAIL .* (ps|%|pins) +[<>]=' "$out/summary.txt")
    note "self-test done, reports in $out"
    if [ "$failed" -eq "$items" ]; then
        echo "own checks: self-test PASS, every check failed on its bad input ($failed of $items items)"
        exit 0
    fi
    echo "own checks: self-test FAIL, only $failed of $items items failed on a measured figure"
    exit 1
fi

# SLVT share
openroad_step slvt "$out/slvt_share.txt" slvt.share scripts/slvt_share.tcl

# Clock trees at every corner and mode
for corner in ss tt ff; do
    for mode in func shift; do
        openroad_step clock_${corner}_$mode "$out/clock_${corner}_$mode.txt" \
            "clock.unreached.$corner.$mode core_clk.insertion.$corner.$mode core_clk.skew.$corner.$mode" \
            scripts/clock_report.tcl CHECK_CORNER=$corner CHECK_MODE=$mode
    done
done

# Lane captures at SS and FF
for corner in ss ff; do
    openroad_step lane_$corner "$out/lane_$corner.tsv" "" scripts/lane_report.tcl CHECK_CORNER=$corner
done
lane_items=""
for lane in 0 1 2 3; do
    lane_items+=" lane$lane.pin_to_flop.ss lane$lane.clock_to_flop.ss"
    for corner in ss ff; do
        lane_items+=" lane$lane.setup.$corner lane$lane.hold.$corner lane$lane.skew.$corner"
    done
done
run_step lane "$out/lane_report.txt" "$lane_items" tclsh scripts/lane_report.tcl "$out"

# Report every item
summarize > "$out/summary.txt"
cat "$out/summary.txt"
failed=$(grep -c '^  FAIL' "$out/summary.txt")
note "done, reports in $out"
if [ "$failed" -eq 0 ]; then
    echo "own checks: PASS"
    exit 0
fi

# Hold each failed item against the open list
# A row of signoff/pending whose key is a glob over item names, such as
# core_clk.skew.*, lists a known miss. Only a measured miss can be listed; an
# item that did not run always fails.
unlisted=0
while read -r _ item _; do
    listed=0
    while read -r key _; do
        case $key in ''|\#*|*:*) continue ;; esac
        # shellcheck disable=SC2254
        case $item in $key) listed=1 ;; esac
    done < signoff/pending
    if [ $listed -eq 0 ] || grep -Eq "^  FAIL  $item +(no result|unreadable)" "$out/summary.txt"; then
        echo "own checks: $item is not on the open list"
        unlisted=$((unlisted + 1))
    fi
done < <(grep '^  FAIL' "$out/summary.txt")
if [ $unlisted -ne 0 ]; then
    echo "own checks: FAIL, $unlisted of $failed failed items are not on the open list"
    exit 1
fi
echo "own checks: OPEN, all $failed failed items are listed in signoff/pending"
