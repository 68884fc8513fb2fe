#!/bin/bash
# Layout log scan
set -u
log=$1
if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    exit 1
fi

# Fail on a constraint that matches nothing
# These are the timer's warnings for an object that is not found and for an exception whose lists
# come out empty.
found=$(grep -E '\[WARNING STA-0(349|351|354|361|363|366|471)\]' "$log")
if [ -n "$found" ]; then
    echo "check_log: $log has constraints that match nothing:"
    echo "$found" | head -20
    exit 1
fi
echo "check_log: $log names nothing that is missing"
