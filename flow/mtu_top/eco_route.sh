#!/bin/bash
# =============================================================================
# eco_route.sh
# Repeats a repair stage's detailed route after DRT-1231
# =============================================================================

# The router can stop at a pin without an access point (DRT-1231) on a net
# that the repair did not touch, and the session then grows until it runs
# out of memory (run 036). Each attempt runs in a new session, which is
# ended as soon as the message appears; the pin's instance is added to the
# retry list, whose nets the next attempt routes afresh. Called in TOP_OUT
# with the stage (10_eco or 10_slew) in TOP_ROUTE_STAGE and the openroad
# command line as arguments.

set -u
stage=$TOP_ROUTE_STAGE
log=logs/${stage}_route.log
rm -f ${stage}_retry.txt ${stage}.odb

for attempt in 1 2 3 4 5 6 7 8; do
    "$@" > $log.$attempt 2>&1 &
    pid=$!
    while kill -0 $pid 2>/dev/null; do
        if grep -q "DRT-1231" $log.$attempt; then
            kill $pid
            break
        fi
        sleep 10
    done
    wait $pid
    status=$?
    if [ $status -eq 0 ] && [ -f ${stage}.odb ]; then
        cp $log.$attempt $log
        echo "eco_route: routed in attempt $attempt"
        exit 0
    fi

    pin=$(grep -o 'DRT-1231\] Pin [^ ]*' $log.$attempt | head -1 | cut -d' ' -f3)
    if [ -z "$pin" ]; then
        echo "eco_route: attempt $attempt stopped (status $status) without DRT-1231, see $log.$attempt"
        exit 1
    fi
    echo "eco_route: attempt $attempt stopped at $pin"
    echo "${pin%/*}" >> ${stage}_retry.txt
done

echo "eco_route: no route after $attempt attempts"
exit 1
