#!/bin/bash
# Content stamp of a target's inputs
# usage: stamp.sh STAMP [NAME=VALUE | @EARLIER_STAMP] ... -- FILE ...
set -euo pipefail

stamp=$1
shift
name=$(basename "$stamp")
mkdir -p "$(dirname "$stamp")"
new=$stamp.new.$$
trap 'rm -f "$new"' EXIT
: > "$new"

# Record settings and earlier stamps
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    case $1 in
        @*)
            earlier=${1#@}
            if [ ! -f "$earlier" ]; then
                echo "stamp: $name follows $earlier, which is missing" >&2
                exit 1
            fi
            echo "after $(basename "$earlier") $(sha256sum < "$earlier" | cut -c1-64)" >> "$new"
            ;;
        *)
            echo "setting $1" >> "$new"
            ;;
    esac
    shift
done
[ $# -gt 0 ] && shift

# Hash every input file
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $name reads $file, which is missing" >&2
        exit 1
    fi
done
if [ $# -gt 0 ]; then
    sha256sum -- "$@" | awk '{ print "file " $2 " " $1 }' >> "$new"
fi

# Replace the stamp only when its content differs
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    exit 0
fi
if [ -f "$stamp" ]; then
    changed=$({ diff "$stamp" "$new" || true; } | sed -n 's/^[<>] [a-z]* \([^ =]*\).*/\1/p' | sort -u | tr '\n' ' ')
    echo "stamp: $name changed in ${changed% }" >&2
fi
mv "$new" "$stamp"
