#!/bin/bash
# Planted netlists for the verdicts of the planted-fault twins of the netlist simulations, and a
# shortened time-out
# Usage: sim_stops.sh OUT   (PORT_NETLIST and TOP_NETLIST name the netlists, MAKE the make program)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
make_program=${MAKE:-make}
port_netlist=${PORT_NETLIST:?PORT_NETLIST must name the partition netlist}
top_netlist=${TOP_NETLIST:?TOP_NETLIST must name the top netlist}
source "$here/expect.sh"

sim_make() {
  "$make_program" --no-print-directory -C "$project" "$@"
}

# A copy of a netlist with the clock pin of one flop left open, at a position of a chain that
# the twin does not break
open_clock() {
  local netlist=$1 top=$2 chains=$3 chain=$4 copy=$5 flop
  shift 5
  python3 "$project/scripts/scan_chains.py" "$netlist" --top "$top" --chains "$chains" "$@" \
    --order "$copy.order" > "$copy.trace" 2>&1 || { cat "$copy.trace"; return 1; }
  flop=$(awk -v chain="$chain" '$1 == chain && $2 == 10 && NF == 3 {print $3}' "$copy.order")
  [ -n "$flop" ] || { echo "no flop at position 10 of chain $chain"; return 1; }
  python3 "$here/plant_netlist.py" "$netlist" "$copy" --open-pin "$flop" CLK
}

rm -rf "$out"
mkdir -p "$out"
for netlist in "$port_netlist" "$top_netlist"; do
  test -s "$netlist" || echo "sim stops: no netlist $netlist, so the cases on it fail"
done
cp "$port_netlist" "$out/hpm_port.v"
cp "$top_netlist" "$out/hpm_top.v"

# A data output left floating, which the four-state run does not watch
expect xcheck_fail_verdict "$out/xcheck_fail_verdict/run.log" \
  "sim-xcheck-fail: FAIL, the four-state run passed the broken netlist" \
  sim_make sim-xcheck-fail BUILD="$out/xcheck_fail_verdict" SIM_PORT_NETLIST="$out/hpm_port.v" 'XCHECK_FAIL_PORT=host_tx_data[0]'

# A second broken chain beside the one that the twin plants
mkdir -p "$out/scan_fail_verdict"
open_clock "$out/hpm_port.v" hpm_port 8 5 "$out/scan_fail_verdict/hpm_port.v" > "$out/scan_fail_verdict/plant.log" 2>&1
expect scan_fail_verdict "$out/scan_fail_verdict/run.log" \
  "sim-scan-fail: FAIL, the shift run failed, but not on chain 3 alone" \
  sim_make sim-scan-fail BUILD="$out/scan_fail_verdict" SIM_PORT_NETLIST="$out/scan_fail_verdict/hpm_port.v"

mkdir -p "$out/scan_fail_top_verdict"
open_clock "$out/hpm_top.v" hpm_top 72 70 "$out/scan_fail_top_verdict/hpm_top.v" \
  --block "$out/hpm_port.v" --block-chains 8 > "$out/scan_fail_top_verdict/plant.log" 2>&1
expect scan_fail_top_verdict "$out/scan_fail_top_verdict/run.log" \
  "sim-scan-fail-top: FAIL, the shift run failed, but not on chain 66 alone" \
  sim_make sim-scan-fail-top BUILD="$out/scan_fail_top_verdict" SIM_PORT_NETLIST="$out/hpm_port.v" \
  SIM_TOP_NETLIST="$out/scan_fail_top_verdict/hpm_top.v"

# Time-out of the simulation rules, shortened to one second
expect sim_timeout "$out/sim_timeout/run.log" "xcheck: timed out after 0.05 s" \
  sim_make sim-xcheck-port BUILD="$out/sim_timeout" SIM_PORT_NETLIST="$out/hpm_port.v" SIM_CHECK_TIMEOUT=0.05

finish "sim stops"
