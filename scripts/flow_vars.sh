#!/bin/bash
# Flow settings for the current checkout
# usage: flow_vars.sh [--save ORFS_VARS] BUILD_DIR
#
# The settings that ORFS writes hold absolute paths of the checkout and build
# folder. They are saved with the paths replaced by markers and written out
# again for the folders in use, so that a build folder moved to another clone
# never reads the constraints of the old one.
set -euo pipefail

saved=""
if [ "${1:-}" = --save ]; then
    saved=$2
    shift 2
fi
build_dir=$1
root=$(pwd -P)
build_abs=$(realpath -ms "$build_dir")
template=$build_dir/flow_vars.tcl.in
target=$build_dir/flow_vars.tcl

# Replace the folders that the saved settings name by markers
if [ -n "$saved" ]; then
    saved_root=$(sed -n 's/^set env(PROJECT_ROOT) "\(.*\)"$/\1/p' "$saved")
    saved_build=$(sed -n 's/^set env(OBJECTS_DIR) "\(.*\)\/orfs\/objects\/.*"$/\1/p' "$saved")
    if [ -z "$saved_root" ] || [ -z "$saved_build" ]; then
        echo "flow vars: $saved names no PROJECT_ROOT or OBJECTS_DIR" >&2
        exit 1
    fi
    BUILD_ABS=$saved_build ROOT=$saved_root perl -pe \
        's/\Q$ENV{BUILD_ABS}\E(?=[\/"\s]|$)/\@BUILD_DIR\@/g; s/\Q$ENV{ROOT}\E(?=[\/"\s]|$)/\@PROJECT_ROOT\@/g' \
        "$saved" > "$template.tmp"
    mv "$template.tmp" "$template"
fi

if [ ! -f "$template" ]; then
    echo "flow vars: $template is missing, run make synth again" >&2
    exit 1
fi

# Write the settings for the folders in use, only when they differ
BUILD_ABS=$build_abs ROOT=$root perl -pe \
    's/\@BUILD_DIR\@/$ENV{BUILD_ABS}/g; s/\@PROJECT_ROOT\@/$ENV{ROOT}/g' "$template" > "$target.tmp.$$"
if [ -f "$target" ] && cmp -s "$target.tmp.$$" "$target"; then
    rm -f "$target.tmp.$$"
else
    mv "$target.tmp.$$" "$target"
    echo "flow vars: $target written for $root"
fi
