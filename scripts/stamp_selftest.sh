#!/bin/bash
# Self-test of the content stamps, with stand-ins for ORFS and OpenROAD
# usage: stamp_selftest.sh [--fault] WORK_DIR
#
# The project's makefiles run the stages through placement on a copy of the
# checkout. --fault makes every stamp rewrite itself, as a date-keyed build
# would, and the test must then fail.
set -uo pipefail

fault=0
if [ "${1:-}" = --fault ]; then
    fault=1
    shift
fi
work=$(realpath -m "${1:?usage: $0 [--fault] WORK_DIR}")
root=$(cd "$(dirname "$0")/.." && pwd -P)
rm -rf "$work"
mkdir -p "$work/tools"
export STAMP_TEST_LOG=$work/stages.log
unset MAKEFLAGS MFLAGS MAKELEVEL
failures=0

# Write the stand-ins
cat > "$work/tools/Makefile" <<'MAKE'
clean_synth:
	rm -rf $(WORK_HOME)/results
%/1_2_yosys.v:
	mkdir -p $(@D) $(WORK_HOME)/reports/asap7/rua/base
	echo "module rua; endmodule" > $@
	echo "area 0" > $(WORK_HOME)/reports/asap7/rua/base/synth_stat.txt
	echo synth >> $(STAMP_TEST_LOG)
vars:
	mkdir -p $(WORK_HOME)/objects/asap7/rua/base
	echo 'set env(PROJECT_ROOT) "$(abspath $(dir $(DESIGN_CONFIG))..)"' > $(WORK_HOME)/objects/asap7/rua/base/vars.tcl
	echo 'set env(OBJECTS_DIR) "$(WORK_HOME)/objects/asap7/rua/base"' >> $(WORK_HOME)/objects/asap7/rua/base/vars.tcl
MAKE
cat > "$work/tools/openroad" <<'TOOL'
#!/bin/bash
[ "$1" = -version ] && { echo stand-in; exit 0; }
script=${!#}
declare -A output=([floorplan]=2_1_floorplan [pdn]=2_2_pdn [scan]=2_3_scan [place]=3_place)
stage=$(basename "$script" .tcl)
grep -qF "PROJECT_ROOT) \"$(pwd -P)\"" "$BUILD_DIR/flow_vars.tcl" || { echo "flow_vars.tcl names another checkout"; exit 1; }
echo "$stage" >> "$STAMP_TEST_LOG"
echo "$stage" > "$BUILD_DIR/${output[$stage]}.odb"
TOOL
chmod +x "$work/tools/openroad"

# Copy the checkout, files and changes alike
copy_checkout() {
    mkdir -p "$1"
    (cd "$root" && git ls-files -z -c -o --exclude-standard | grep -zv '^build$' | xargs -0 cp --parents -t "$1")
}

run_make() {
    echo "== make ${*:2}" >> "$work/make.log"
    make --no-print-directory -C "$1" FLOW_HOME="$work/tools" OPENROAD="$work/tools/openroad" \
        BUILD_DIR=build/rua "${@:2}" >> "$work/make.log" 2>&1
}

expect() {
    local label=$1 wanted=$2
    local ran
    ran=""
    [ -f "$STAMP_TEST_LOG" ] && ran=$(tr '\n' ' ' < "$STAMP_TEST_LOG")
    ran=${ran% }
    if [ "$ran" = "$wanted" ]; then
        echo "stamp test: ok    $label (${ran:-nothing ran})"
    else
        echo "stamp test: FAIL  $label: ran '${ran}', expected '${wanted}'"
        tail -20 "$work/make.log"
        failures=$((failures + 1))
    fi
    rm -f "$STAMP_TEST_LOG"
}

echo "stamp test: copying the checkout to $work/first"
copy_checkout "$work/first"
if [ $fault -eq 1 ]; then
    echo "stamp test: fault, every stamp rewrites itself"
    sed -i 's/^if \[ -f "\$stamp" \] && cmp -s/if false \&\& cmp -s/' "$work/first/scripts/stamp.sh"
fi

# Build from empty
run_make "$work/first" place
expect "build from empty" "synth floorplan pdn scan place"

# Move the build folder to a fresh copy with new dates
sleep 1
copy_checkout "$work/second"
[ $fault -eq 1 ] && cp "$work/first/scripts/stamp.sh" "$work/second/scripts/stamp.sh"
mv "$work/first/build" "$work/second/build"
if run_make "$work/second" -q place; then
    echo "stamp test: ok    make -q finds the moved build up to date"
else
    echo "stamp test: FAIL  make -q wants to rebuild the moved build"
    failures=$((failures + 1))
fi
run_make "$work/second" place
expect "fresh copy redoes nothing" ""

# Adopt a build folder that has no stamps
rm -r "$work/second/build/rua/stamps"
if run_make "$work/second" -q place; then
    echo "stamp test: FAIL  make -q takes a build without stamps as up to date"
    failures=$((failures + 1))
elif run_make "$work/second" adopt-build && run_make "$work/second" -q place; then
    echo "stamp test: ok    a build without stamps is redone, or adopted with make adopt-build"
else
    echo "stamp test: FAIL  make adopt-build leaves the build out of date"
    failures=$((failures + 1))
fi
rm -f "$STAMP_TEST_LOG"

# Change a comment of the power grid stage
echo "# stamp test" >> "$work/second/flow/pdn.tcl"
run_make "$work/second" place
expect "changed pdn.tcl reruns pdn and what follows" "pdn scan place"

# Change a setting
run_make "$work/second" place DONT_USE_CELLS="*x1p*_ASAP7*"
expect "changed DONT_USE_CELLS reruns from synthesis" "synth floorplan pdn scan place"

# A missing input must stop the build
rm "$work/second/flow/scan.tcl"
if run_make "$work/second" place; then
    echo "stamp test: FAIL  make place passed without flow/scan.tcl"
    failures=$((failures + 1))
else
    echo "stamp test: ok    make place fails without flow/scan.tcl"
fi
rm -f "$STAMP_TEST_LOG"

if [ $failures -ne 0 ]; then
    echo "stamp test: FAIL, $failures of 7 checks failed"
    exit 1
fi
echo "stamp test: PASS, 7 of 7 checks passed"
