#!/bin/bash
# Samples every KLayout process that a sign-off drc run starts: seconds since the monitor started, process
# id, elapsed seconds, resident memory in kB and the report it writes. One line a process a minute, to CSV.
# Usage: runs/drc_monitor.sh OUT.csv [PERIOD_S]   (runs until killed)
set -u
out=$1
period=${2:-60}
start=$(date +%s)
echo "t_s,pid,elapsed_s,rss_kb,report" > "$out"
while true; do
    now=$(( $(date +%s) - start ))
    ps -eo pid=,etimes=,rss=,args= | while read -r pid etimes rss args; do
        case "$args" in
            *klayout*-rd\ report=*)
                report=$(sed -e 's/.*-rd report=\([^ ]*\).*/\1/' <<< "$args")
                echo "$now,$pid,$etimes,$rss,$(basename "$report")" ;;
        esac
    done >> "$out"
    sleep "$period"
done
