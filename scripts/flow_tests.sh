#!/bin/bash
# Flow script tests on small cases
# usage: flow_tests.sh [OUT_DIR]
set -uo pipefail

cd "$(dirname "$0")/.."
out=$(realpath -m "${1:-build/flow_tests}")
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The machine is shared, so every OpenROAD session takes four threads
threads=4
start=$(date +%s)
passed=0
failed=0

note() {
    echo "flow tests: $* ($(( $(date +%s) - start )) s)"
}

verdict() {
    if [ "$1" -eq 0 ]; then
        echo "  pass  $2"
        passed=$((passed + 1))
    else
        echo "  FAIL  $2"
        failed=$((failed + 1))
    fi
}

# Run one OpenROAD script into its log, with any VARIABLE=VALUE after the
# script added to its environment
openroad_run() {
    local log=$1 script=$2
    shift 2
    if ! env "$@" openroad -exit -no_init -threads $threads "$script" > "$log" 2>&1; then
        grep -v 'STA-1212' "$log" | tail -5
        return 1
    fi
}

# Lane branches, from the rx_clk pin to the capture flops
# Three buffers give about 71 ps early and 82 ps late at SS. With an HB2xp67
# in the middle, the early arrival stays under 100 ps and the late one is
# over it.
short="BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_SL"
long="BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx12_ASAP7_75t_SL"
declare -A branches=(
    [short]="{$short} {$short} {$short} {$short}"
    [long]="{$short} {$long} {$short} {$short}"
)
declare -A expected=(
    [short]="PASS PASS PASS PASS"
    [long]="PASS FAIL PASS PASS"
)

for case in short long; do
    dir=$out/$case
    rm -rf "$dir"
    mkdir -p "$dir"
    note "building the $case case"
    if ! openroad_run "$dir/case.log" tests/flow/lane_case.tcl CASE_DIR="$dir" CASE_BRANCH="${branches[$case]}"; then
        verdict 1 "$case case: the database was not built, see $dir/case.log"
        continue
    fi

    # Measure both corners and join them as the own checks do
    note "lane report on the $case case"
    measured=0
    for corner in ss ff; do
        openroad_run "$dir/lane_$corner.log" scripts/lane_report.tcl CHECK_ODB="$dir/rua.odb" CHECK_SPEF= \
            CHECK_VARS="$dir/flow_vars.tcl" CHECK_DIR="$dir/lane" CHECK_CORNER=$corner && measured=$((measured + 1))
    done
    report=$dir/lane/lane_report.txt
    rm -f "$report"
    tclsh scripts/lane_report.tcl "$dir/lane" > "$dir/lane_report.log" 2>&1 || tail -5 "$dir/lane_report.log"
    if [ $measured -ne 2 ] || [ ! -f "$report" ]; then
        verdict 1 "$case case: the lane report did not run on both corners, see the logs in $dir"
        continue
    fi

    # Compare each lane's clock item with its expected verdict
    sed -n '/^Clock pin to capture flop/,/^Capture flops at/p' "$report" | grep -E '^  (lane|[0-9]) '
    lane=0
    for want in ${expected[$case]}; do
        line=$(awk -v item="lane$lane.clock_to_flop.ss" '$1 == "result" && $2 == item' "$report")
        got=${line##* }
        [ "$got" = "$want" ]
        verdict $? "$case case, lane $lane: ${line:-no result} (expected $want)"
        lane=$((lane + 1))
    done
done

# Time units of the timing commands, on the short case
note "time units of the timing commands"
log=$out/sta_units.log
openroad_run "$log" tests/flow/sta_units.tcl CASE_DIR="$out/short"
grep -E '^(pass|FAIL|sta units:) ' "$log"
summary=$(grep -E '^sta units: [0-9]+ of [0-9]+ checks pass$' "$log")
[ -n "$summary" ] && ! grep -q '^FAIL ' "$log"
verdict $? "${summary:-sta units: no summary, see $log}"

# Scan chain tail: a repeater that also drives logic stays with its flop
note "scan chain tail"
log=$out/scan_tail.log
openroad_run "$log" tests/flow/scan_tail.tcl CASE_DIR="$out/scan_tail"
grep -E '^(pass|FAIL) ' "$log"
summary=$(grep -E '^scan tail: [0-9]+ of [0-9]+ checks pass$' "$log")
[ -n "$summary" ] && ! grep -q '^FAIL ' "$log"
verdict $? "${summary:-scan tail: no summary, see $log}"

note "done, logs in $out"
if [ $failed -eq 0 ] && [ $passed -gt 0 ]; then
    echo "flow tests: PASS, $passed of $passed"
    exit 0
fi
echo "flow tests: FAIL, $failed of $((passed + failed)) failed"
exit 1
