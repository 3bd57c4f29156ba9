#!/bin/bash
# One of the project's own checks under its key: checks/own_check.sh KEY COMMAND...
# A miss whose key stands in signoff/pending is reported and passes; any other
# miss fails, and so does a pending row whose check now passes.
set -uo pipefail

key=$1
shift
log=build/checks/logs/$key.log
mkdir -p "$(dirname "$log")"
listed=0
grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null && listed=1

"$@" > "$log" 2>&1
status=$?
tail -n 5 "$log"
if [ $status -eq 0 ] && [ $listed -eq 1 ]; then
  echo "OWN CHECK $key: passed, but is still listed in signoff/pending"
  exit 1
elif [ $status -eq 0 ]; then
  echo "OWN CHECK $key: pass"
elif [ $listed -eq 1 ]; then
  echo "OWN CHECK $key: miss, listed in signoff/pending"
else
  echo "OWN CHECK $key: FAIL (log in $log)"
  exit 1
fi
