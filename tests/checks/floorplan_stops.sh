#!/bin/bash
# Planted placements for the floorplan and scan check of both levels, and for the verdict of
# make check-floorplan-fail
# Usage: floorplan_stops.sh OUT   (PORT_DEF and TOP_DEF name the placed DEFs, PORT_LEF the partition's
# abstract, KIT the kit copy, MAKE the make program)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
make_program=${MAKE:-make}
kit=$(realpath "${KIT:?}")
port_def=$(realpath -m "${PORT_DEF:?}")
top_def=$(realpath -m "${TOP_DEF:?}")
port_lef=$(realpath -m "${PORT_LEF:?}")
source "$here/expect.sh"

rm -rf "$out"
mkdir -p "$out"

# One case for each rule, run by the same script as the layout twins
check_cases() {
  local level=$1 def=$2
  shift 2
  python3 "$here/floorplan_cases.py" --def "$def" --level "$level" --out "$out/$level" &&
    bash "$here/run_cases.sh" "$level floorplan cases" "$out/$level" python3 "$project/scripts/check_floorplan.py" \
      --level "$level" --def design.def --kit "$kit" --settings "$project/flow/common/settings.tcl" \
      --limits "$project/signoff/$level.limits.toml" "$@"
}
for level in hpm_port hpm_top; do
  if [ $level = hpm_port ]; then
    check_cases hpm_port "$port_def"
  else
    check_cases hpm_top "$top_def" --lef "$port_lef"
  fi > "$out/$level.log" 2>&1
  status=$?
  grep -v "^  " "$out/$level.log"
  if [ $status -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# Verdict of check-floorplan-fail
# The twin plants its faults with sed on the DEF writer's lines. The case folder holds a placed DEF
# that the twin reads as the level's own, and the database beside it is never remade.
floorplan_fail() {
  local tree=$1 folder=$2
  "$make_program" --no-print-directory -C "$tree" check-floorplan-fail BUILD="$folder/build" LAYOUT_KIT="$kit" \
    -o "$folder/build/hpm_port/3_place.odb"
}

# A placement without host_rx_data[0], so the pin fault is not planted and the twin's count of
# planted faults stops it before the check runs
folder=$out/verdict_pin
mkdir -p "$folder/build/hpm_port"
sed 's/^    - host_rx_data\[0\] + NET /    - host_rx_spare[0] + NET /' "$port_def" > "$folder/build/hpm_port/3_place.def"
expect verdict_pin "$folder/run.log" "check-floorplan-fail: FAIL, planted 1 of 2 DEF faults and 1 of 1 settings fault" \
  floorplan_fail "$project" "$folder"

# A placement whose D0 bank and host_rx_data[0] are each written over two lines, which the twin's
# sed does not read, and a copy of the project whose locked routing limit is M7: no DEF fault is
# planted, and the count stops the twin before the check could pass the copy.
folder=$out/verdict_passed
mkdir -p "$folder/build/hpm_port"
sed -E -e 's/^(    - u_function_table\.u_d0\.u_macro fakeram7_128x64 .*\)) (FN ;)$/\1\n      \2/' \
  -e '/^    - host_rx_data\[0\] /,/PLACED/s/(\+ PLACED \( [0-9]+) ([0-9]+ \).*)$/\1\n          \2/' \
  "$port_def" > "$folder/build/hpm_port/3_place.def"
rsync -a --exclude .git --exclude build --exclude runs --exclude doc "$project/" "$folder/tree/"
sed -i 's/^top_layer = "M6"$/top_layer = "M7"/' "$folder/tree/signoff/hpm_port.limits.toml"
grep -q '^top_layer = "M7"$' "$folder/tree/signoff/hpm_port.limits.toml" || echo "floorplan stops: the limit copy was not changed"
expect verdict_passed "$folder/run.log" "check-floorplan-fail: FAIL, planted 0 of 2 DEF faults and 1 of 1 settings fault" \
  floorplan_fail "$folder/tree" "$folder"

finish "floorplan stops"
