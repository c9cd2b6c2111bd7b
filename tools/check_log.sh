#!/bin/bash
# fails on layout log lines that name a constraint that matched nothing or an object not found
status=0
for log in "$@"; do
    [ -f "$log" ] || { echo "missing log $log"; status=1; continue; }
    if grep -E "STA-0(3[3-9][0-9]|4[0-9][0-9]).*not found|\[WARNING STA-.*(not found|matches nothing|no objects)" "$log"; then
        echo "unmatched constraint in $log"
        status=1
    fi
done
exit $status
