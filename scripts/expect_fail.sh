#!/usr/bin/env bash
# Run a check that is listed as failing in the README's known issues. It
# must still fail; if it passes, the listing is stale and this run fails so
# that the listing is corrected.
# usage: expect_fail.sh NAME COMMAND...
set -uo pipefail
name=$1
shift
log=build/expected-failures/$name.log
mkdir -p "$(dirname "$log")"
"$@" >"$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
    echo "UNEXPECTED PASS: $name passes now; update the known issues and the Makefile"
    exit 1
fi
echo "known failure: $name (exit $status, listed in the README), last lines:"
tail -4 "$log" | sed 's/^/    /'
