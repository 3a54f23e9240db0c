# Planted cases of one group, sourced by the group scripts
# expect CASE LOG MESSAGE COMMAND...: the command must fail, and its output must hold MESSAGE
# (a fixed string). The command's output goes to LOG, and one line is printed.
# finish GROUP prints the count and returns non-zero if any case was missed.

passed=0
failed=0

expect() {
  local name=$1 log=$2 message=$3 code start seconds line
  shift 3
  mkdir -p "$(dirname "$log")"
  start=$(date +%s)
  "$@" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ $code -eq 0 ]; then
    echo "FAIL $name: passed the planted fault (${seconds} s, log $log)"
    failed=$((failed + 1))
    return 1
  fi
  line=$(grep -F -m1 -- "$message" "$log")
  if [ -z "$line" ]; then
    echo "FAIL $name: failed (exit $code), but without '$message' (log $log):"
    tail -n 5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    return 1
  fi
  echo "caught $name (exit $code, ${seconds} s): $line"
  passed=$((passed + 1))
}

finish() {
  echo "$1: $passed passed, $failed failed"
  [ $failed -eq 0 ]
}
