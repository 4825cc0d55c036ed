#!/bin/bash
# Run a check on a bad input and demand its failure
# usage: tests/expect_failure.sh CASE REASON LOG COMMAND...

set -u
case_name=$1
reason=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
echo "case $case_name: running $*"
"$@" >"$log" 2>&1
status=$?
tail -5 "$log"
verdict=$(grep '^CHECK [^ ]*: ' "$log" | tail -1)

# Demand a non-zero exit and a FAIL verdict that names the reason
if [ $status -eq 0 ]; then
  echo "CHECK $case_name: FAIL the check passed on the bad input"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "CHECK $case_name: FAIL the check stopped (status $status) without a verdict, see $log"
  exit 1
fi
case $verdict in
  *": FAIL "*"$reason"*)
    echo "CHECK $case_name: PASS (the check failed with '$reason')"
    ;;
  *)
    echo "CHECK $case_name: FAIL expected a failure with '$reason', got: $verdict"
    exit 1
    ;;
esac
