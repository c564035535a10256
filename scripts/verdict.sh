#!/usr/bin/env bash
# Runs one check and prints its verdict: verdict.sh NAME LOG COMMAND...
# The command must end its output with exactly one line "PASS NAME: ..." or "FAIL NAME: ...".
set -uo pipefail

name=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

verdict=$(grep -E "^(PASS|FAIL) $name:" "$log")
if [ "$status" -ne 0 ] && [ -z "$verdict" ] || [ "$(printf '%s\n' "$verdict" | grep -c .)" -gt 1 ]; then
  reason=$(grep -m1 -iE 'error|cannot|no such|not found|missing' "$log" | cut -c1-200)
  echo "FAIL $name: stopped with status $status (${reason:-no message}), see $log"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "FAIL $name: no verdict, see $log"
  exit 1
fi
case $verdict in
  PASS*)
    if [ "$status" -ne 0 ]; then
      echo "FAIL $name: passed but stopped with status $status, see $log"
      exit 1
    fi
    echo "$verdict"
    ;;
  *)
    echo "$verdict"
    exit 1
    ;;
esac
