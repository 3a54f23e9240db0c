#!/bin/bash
# Runs a check on each generated case: the clean case must pass, and every other case must fail
# on its expected rule.
# Usage: run_cases.sh NAME CASES_DIR COMMAND...   (COMMAND runs in the case's folder)
set -u
name=$1
cases=$2
shift 2
status=0

for folder in "$cases"/*/; do
  case_name=$(basename "$folder")
  expected=$(cat "$folder/expected")
  (cd "$folder" && "$@") > "$folder/check.log" 2>&1
  code=$?
  if [ -z "$expected" ]; then
    if [ $code -eq 0 ]; then
      echo "$name: $case_name passed, as it must"
    else
      echo "$name: FAIL, clean case $case_name failed (exit $code):"
      grep "^FAIL" "$folder/check.log" | head -5
      status=1
    fi
  elif [ $code -eq 0 ]; then
    echo "$name: FAIL, case $case_name passed, the planted fault was not caught"
    status=1
  elif ! grep -q "^FAIL $expected" "$folder/check.log" && ! grep -q "^FAIL [^:]* $expected:" "$folder/check.log"; then
    echo "$name: FAIL, case $case_name failed, but not on '$expected':"
    grep "^FAIL" "$folder/check.log" | head -5
    status=1
  else
    echo "$name: $case_name caught: $(grep -m1 -e "^FAIL $expected" -e "^FAIL [^:]* $expected:" "$folder/check.log")"
  fi
done

if [ $status -eq 0 ]; then
  echo "$name: PASS, the clean case passed and every planted fault was caught"
fi
exit $status
