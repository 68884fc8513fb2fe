#!/bin/bash
# Layout log scan
set -u
log=$1
if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    exit 1
fi

# Fail on a pattern of the log, or name what was found clean
refuse() {
    local pattern=$1 fault=$2 clean=$3 found
    found=$(grep -E "$pattern" "$log")
    if [ -n "$found" ]; then
        echo "check_log: $log has $fault:"
        echo "$found" | head -20
        exit 1
    fi
    echo "check_log: $log $clean"
}

# Fail on a constraint that matches nothing
# These are the timer's warnings for an object that is not found and for an exception whose lists
# come out empty.
refuse '\[WARNING STA-0(349|351|354|361|363|366|471)\]' "constraints that match nothing" "names nothing that is missing"

# Fail on a supply shape or macro pin that the grid leaves unjoined
refuse '\[WARNING PSM-(0038|0039|9098)\]' "supply shapes or pins cut off from the grid" "has every supply shape joined"
