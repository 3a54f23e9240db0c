#!/usr/bin/env bash
# Passes only when every assertion of rtl/ stops its harness run on its own planted input
# Usage: run_cases.sh HARNESS_BINARY CASE_LIST LOG_DIR
set -u
binary=$1
list=$2
out=$3
mkdir -p "$out"
status=0
fired=0

cases=$(grep -v '^#' "$list" | grep -v '^ *$')

# every assertion of the RTL is listed
while IFS=: read -r file label; do
  if ! grep -q "^$file [a-z_]* $label " <<< "$cases"; then
    echo "FAIL $file: assertion $label has no case in $list"
    status=1
  fi
done < <(grep -oE '[a-z_]+: assert' rtl/*.sv | sed 's/: assert$//')
total=$(wc -l <<< "$cases")

# legal phase of each unit
for unit in $(awk '{print $2}' <<< "$cases" | sort -u); do
  log=$out/$unit.legal.log
  timeout 120 "$binary" +unit="$unit" +case=legal > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] || grep -q 'Assertion failed' "$log" || ! grep -q '^HARNESS END' "$log"; then
    echo "FAIL $unit: legal phase did not run clean (exit $code), see $log"
    status=1
  fi
done

# one planted input per assertion
while read -r file unit label path; do
  log=$out/$unit.$label.log
  timeout 120 "$binary" +unit="$unit" +case="$label" > "$log" 2>&1
  code=$?
  plant=$(grep -m 1 '^PLANT ' "$log")
  first=$(grep -m 1 -n 'Assertion failed' "$log")
  plant_line=$(grep -m 1 -n '^PLANT ' "$log" | cut -d: -f1)
  expected="Assertion failed in assertion_tb.u_$unit.$path:"
  if [ -z "$plant" ]; then
    echo "FAIL $label ($file): no input was planted (exit $code), see $log"
    status=1
  elif [ $code -eq 0 ] || [ $code -eq 124 ]; then
    echo "FAIL $label ($file): the run ended with exit $code, see $log"
    status=1
  elif [ -z "$first" ] || [ "${first%%:*}" -lt "$plant_line" ] || [[ "$first" != *"$expected"* ]]; then
    echo "FAIL $label ($file): expected '$expected' first after the plant, got '${first#*:}'"
    status=1
  else
    echo "PASS $label ($file): ${plant#PLANT } -> ${first#*:}"
    fired=$((fired + 1))
  fi
done <<< "$cases"

echo "assertions-fail: $fired of $total planted inputs stopped their run at the expected assertion"
exit $status
