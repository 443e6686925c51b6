#!/bin/sh
# Rewrites STAMP only when the content of its inputs or the settings text changes, so make
# reruns a stage on a real change and not on a newer date. Two makes may check one stamp at
# once, so each writes its own next file.
# Usage: stamp.sh STAMP [-s SETTINGS] FILE...

set -e

stamp=$1
shift
settings=""
if [ "$1" = "-s" ]; then
    settings=$2
    shift 2
fi

mkdir -p "$(dirname "$stamp")"
next="$stamp.next.$$"
{
    printf 'settings %s\n' "$settings"
    for file in "$@"; do
        if [ -f "$file" ]; then
            sha256sum "$file"
        else
            printf 'missing %s\n' "$file"
        fi
    done
} >"$next"

if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    mv -f "$next" "$stamp"
fi
