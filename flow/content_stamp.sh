#!/bin/sh
# ===========================================================================
# content_stamp.sh  Rewrite a stage stamp when its inputs' content changes
# ===========================================================================
#
# Usage: content_stamp.sh STAMP FILE... [-- SETTING...]
#
# The stamp holds one SHA-256 over the named files and settings. It is
# written only when that sum differs from the one it holds, so make sees a
# new date on the stamp exactly when an input changed in content.

set -eu

stamp=$1
shift

files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files="$files $1"
    shift
done
[ $# -gt 0 ] && shift

for file in $files; do
    if [ ! -f "$file" ]; then
        echo "content_stamp.sh: missing input $file" >&2
        exit 1
    fi
done

sum=$( {
    for file in $files; do
        printf '%s ' "$file"
        sha256sum < "$file"
    done
    printf '%s\n' "$@"
} | sha256sum | cut -d' ' -f1 )

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    printf '%s\n' "$sum" > "$stamp"
    echo "content_stamp.sh: $stamp renewed"
fi
