#!/bin/sh
# Stage times: "stage_time.sh begin NAME" as a stage starts and "stage_time.sh end NAME" as it ends, which appends
# NAME, start and end time (UTC) and wall time in seconds to build/stage_times.log.

set -e

marks=build/stage_times
log=build/stage_times.log
mkdir -p $marks

case $1 in
begin)
    date -u +%s >$marks/$2
    ;;
end)
    start=$(cat $marks/$2)
    end=$(date -u +%s)
    printf '%-28s %s %s %7d s\n' "$2" "$(date -u -d @$start +%FT%TZ)" "$(date -u -d @$end +%FT%TZ)" \
        $((end - start)) >>$log
    rm -f $marks/$2
    ;;
*)
    echo "usage: stage_time.sh begin|end NAME" >&2
    exit 1
    ;;
esac
