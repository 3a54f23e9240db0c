#!/bin/bash
# Planted inputs for the stops of the layout flow, each stage on an edited copy of its input
# Usage: layout_stops.sh OUT [CASE...], with the router command, kit, databases, netlists, views and
# hooks in the environment as tools/stops.mk sets them
set -u
out=$(realpath -m "$1")
shift
only=" $* "
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
read -r -a router <<< "${ROUTER:?ROUTER must give the command that runs a stage script}"
kit=$(realpath "${KIT:?}")
port_dir=$(realpath -m "${PORT_DIR:?}")
port_netlist=$(realpath -m "${PORT_NETLIST:?}")
top_netlist=$(realpath -m "${TOP_NETLIST:?}")
port_views=$(realpath -m "${PORT_VIEWS:?}")
base_hooks=$(realpath "${BASE_HOOKS:?}")
top_hooks=$(realpath "${TOP_HOOKS:?}")
read -r core_width core_height <<< "${PORT_CORE_SIZE:-154.224 108}"
source "$here/expect.sh"

wanted() {
  [ "$only" = "  " ] || [[ "$only" == *" $1 "* ]]
}

# $(call run_stage) of tools/layout.mk, without the make rule around it
stage() {
  local folder=$1 script=$2
  shift 2
  mkdir -p "$folder/reports"
  (cd "$project" && exec env FLOW_DIR="$folder/flow" PLATFORM_DIR="$kit" RESULTS_DIR="$folder" \
    REPORTS_DIR="$folder/reports" LAYOUT_HOOKS="$base_hooks" NETLIST="$port_netlist" \
    SDC_FILE="$project/constraints/hpm_port.func.sdc" CORE_UTILIZATION="${PORT_UTILIZATION:-54}" \
    CORE_WIDTH="$core_width" CORE_HEIGHT="$core_height" "$@" "${router[@]}" "$folder/flow/$script")
}

top_stage() {
  local folder=$1 script=$2
  shift 2
  stage "$folder" "$script" NETLIST="$top_netlist" SDC_FILE="$project/constraints/hpm_top.func.sdc" \
    LAYOUT_HOOKS="$top_hooks" PORT_LEF="$port_views/hpm_port.lef" PORT_LIB="$port_views/hpm_port_SS.lib" \
    BLOCK_LIB_SS="$port_views/hpm_port_SS.lib" BLOCK_LIB_FF="$port_views/hpm_port_FF.lib" "$@"
}

# A case folder with its own copy of the flow scripts and, if named, of one database
new_case() {
  local folder=$out/$1 database=${2:-}
  mkdir -p "$folder"
  cp -r "$project/flow" "$folder/flow"
  if [ -n "$database" ]; then
    cp "$port_dir/$database" "$folder/$database"
  fi
  echo "$folder"
}

plant_database() {
  local folder=$1 database=$2 fault=$3
  (cd "$folder" && env PLANT_CASE="$fault" PLANT_IN="$folder/$database" PLANT_OUT="$folder/$database" \
    "${router[@]}" "$here/plant_layout.tcl") > "$folder/plant.log" 2>&1 || { cat "$folder/plant.log"; return 1; }
}

plant_netlist() {
  local folder=$1 netlist=$2
  shift 2
  python3 "$here/plant_netlist.py" "$netlist" "$folder/netlist.v" "$@" > "$folder/plant.log" 2>&1 || cat "$folder/plant.log"
}

rm -rf "$out"
mkdir -p "$out"
for file in "$port_dir/2_pdn.odb" "$port_dir/3_place.odb" "$port_dir/4_cts.odb" "$port_netlist" "$top_netlist" \
    "$port_views/hpm_port.lef" "$port_views/hpm_port_SS.lib" "$port_views/hpm_port_FF.lib"; do
  test -s "$file" || echo "layout stops: no $file, so the cases that read it fail"
done

# Macros (FLW-0020 to 0022): a bank left unfixed after placement, the east remap table moved one
# core margin east, and the bank moved by 1 nm on a grid coarsened to 2 nm
if wanted unfixed_macro; then
  folder=$(new_case unfixed_macro 3_place.odb)
  plant_database "$folder" 3_place.odb unfixed_macro
  expect unfixed_macro "$folder/run.log" "FLW-0020] macro u_function_table.u_d0.u_macro is not fixed" \
    stage "$folder" hpm_port/cts.tcl
fi

if wanted macro_outside_core; then
  folder=$(new_case macro_outside_core 2_pdn.odb)
  plant_database "$folder" 2_pdn.odb macro_outside_core
  expect macro_outside_core "$folder/run.log" "FLW-0021] macro u_upstream.u_remap.u_high.u_macro lies outside the core" \
    stage "$folder" hpm_port/place.tcl
fi

if wanted macro_off_grid; then
  folder=$(new_case macro_off_grid 2_pdn.odb)
  plant_database "$folder" 2_pdn.odb macro_off_grid
  expect macro_off_grid "$folder/run.log" "FLW-0022] macro u_function_table.u_d0.u_macro is off the manufacturing grid" \
    stage "$folder" hpm_port/place.tcl
fi

# Supply grid (FLW-0030): a VDD strap piece that touches nothing
if wanted stray_strap; then
  folder=$(new_case stray_strap 2_pdn.odb)
  plant_database "$folder" 2_pdn.odb stray_strap
  expect stray_strap "$folder/run.log" "PSM-0069] Check connectivity failed on VDD" \
    stage "$folder" hpm_port/place.tcl
fi

# Scan swap (FLW-0040, 0041): a partition netlist without scan_en, with a constraints copy that
# does not name it, and a settings copy whose swap map names a scan flop that the kit lacks. The
# partition floorplan sizes its outline from the same map before the swap, so the top is used.
if wanted no_scan_enable; then
  folder=$(new_case no_scan_enable)
  plant_netlist "$folder" "$port_netlist" --drop-port scan_en
  grep -v "^set_case_analysis 0 \[get_ports scan_en\]" "$project/constraints/hpm_port.func.sdc" > "$folder/func.sdc"
  expect no_scan_enable "$folder/run.log" "FLW-0040] no port scan_en for the scan enable" \
    stage "$folder" hpm_port/floorplan.tcl NETLIST="$folder/netlist.v" SDC_FILE="$folder/func.sdc"
fi

if wanted no_scan_master; then
  folder=$(new_case no_scan_master)
  sed -i 's/^set scan_swap_map {DFFHQN SDFH DFFLQN SDFL}/set scan_swap_map {DFFHQN SDFQ DFFLQN SDFL}/' \
    "$folder/flow/common/settings.tcl"
  expect no_scan_master "$folder/run.log" "FLW-0041] no scan master SDFQx1_ASAP7_75t_R for" \
    top_stage "$folder" hpm_top/floorplan.tcl
fi

# Partition SRAMs (FLW-0051 to 0053): a bank renamed, a bank removed, and a third remap table
if wanted bank_name; then
  folder=$(new_case bank_name)
  plant_netlist "$folder" "$port_netlist" --rename u_function_table.u_d0. u_function_table.u_e0.
  expect bank_name "$folder/run.log" "FLW-0051] cannot tell the bank of u_function_table.u_e0.u_macro" \
    stage "$folder" hpm_port/floorplan.tcl NETLIST="$folder/netlist.v"
fi

if wanted three_banks; then
  folder=$(new_case three_banks)
  plant_netlist "$folder" "$port_netlist" --remove u_function_table.u_u1.u_macro
  expect three_banks "$folder/run.log" "FLW-0052] expected four fakeram7_128x64, found 3" \
    stage "$folder" hpm_port/floorplan.tcl NETLIST="$folder/netlist.v"
fi

if wanted third_remap; then
  folder=$(new_case third_remap)
  plant_netlist "$folder" "$port_netlist" --copy u_upstream.u_remap.u_high.u_macro u_upstream.u_remap.u_spare.u_macro rd_out
  expect third_remap "$folder/run.log" "FLW-0053] expected two fakeram7_256x32 and one fakeram_256x64" \
    stage "$folder" hpm_port/floorplan.tcl NETLIST="$folder/netlist.v"
fi

# Scan stitching (FLW-0060 to 0062, 0065): settings copies with a chain number past the ports, the
# chains on a clock that the partition does not have, one chain on a clock without scan flops, and
# a copy of the placement script that asks for chains from the south edge
chains_case() {
  local name=$1 message=$2 from=$3 to=$4 file=${5:-common/settings.tcl}
  wanted "$name" || return 0
  folder=$(new_case "$name" 2_pdn.odb)
  sed -i "s/^$from\$/$to/" "$folder/flow/$file"
  grep -q "^$to\$" "$folder/flow/$file" || echo "layout stops: $file of $name was not changed"
  expect "$name" "$folder/run.log" "$message" stage "$folder" hpm_port/place.tcl
}
chains='set port_scan_chains {core_clk {0 1 2 3 4 5 6 7}}'
chains_case chain_port "FLW-0060] no port scan_in[8]" "$chains" 'set port_scan_chains {core_clk {0 1 2 3 4 5 6 8}}'
chains_case chain_clock "FLW-0061] scan flop" "$chains" 'set port_scan_chains {test_clk {0 1 2 3 4 5 6 7}}'
chains_case chain_empty_clock "FLW-0062] no scan flops on ring_clk" "$chains" \
  'set port_scan_chains {core_clk {0 1 2 3 4 5 6} ring_clk {7}}'
chains_case chain_edge "FLW-0065] no chain order for the south edge" \
  'stitch_scan_chains $port_scan_chains north {first_stage}' 'stitch_scan_chains $port_scan_chains south {first_stage}' \
  hpm_port/place.tcl

# Top floorplan (FLW-0081, 0082): a partition renamed, and the ring reset synchronizer renamed so
# that the east region finds none of its cells
if wanted no_partition; then
  folder=$(new_case no_partition)
  plant_netlist "$folder" "$top_netlist" --rename u_port7 u_spare7
  expect no_partition "$folder/run.log" "FLW-0081] no partition u_port7" \
    top_stage "$folder" hpm_top/floorplan.tcl NETLIST="$folder/netlist.v"
fi

if wanted east_region; then
  folder=$(new_case east_region)
  plant_netlist "$folder" "$top_netlist" --rename u_ring_reset_sync. u_ringreset_sync.
  expect east_region "$folder/run.log" "FLW-0082] no cells of u_ring_reset_sync.* for the east region" \
    top_stage "$folder" hpm_top/floorplan.tcl NETLIST="$folder/netlist.v"
fi

# Clock tree (FLW-0100): a bank whose clock pin is open
if wanted sram_without_clock; then
  folder=$(new_case sram_without_clock 3_place.odb)
  plant_database "$folder" 3_place.odb sram_without_clock
  expect sram_without_clock "$folder/run.log" "FLW-0100] SRAM u_function_table.u_d0.u_macro has no clock" \
    stage "$folder" hpm_port/cts.tcl
fi

# Chains by clock leaf (FLW-0069): a scan output port taken off its chain
if wanted scan_out_open; then
  folder=$(new_case scan_out_open 3_place.odb)
  plant_database "$folder" 3_place.odb scan_out_open
  expect scan_out_open "$folder/run.log" "FLW-0069] no path from the last flop of chain 2 to scan_out[2]" \
    stage "$folder" hpm_port/cts.tcl
fi

# Chains by clock leaf (FLW-0067): a scan input port taken off its chain
if wanted scan_in_open; then
  folder=$(new_case scan_in_open 3_place.odb)
  plant_database "$folder" 3_place.odb scan_in_open
  expect scan_in_open "$folder/run.log" "FLW-0067] scan chain 5 holds no flop" \
    stage "$folder" hpm_port/cts.tcl
fi

# Chains by clock leaf (FLW-0066): a chain limit of 500 flops in the case's copy of the settings
if wanted chain_limit; then
  folder=$(new_case chain_limit 3_place.odb)
  sed -i 's/^set scan_chain_limit .*/set scan_chain_limit 500/' "$folder/flow/common/settings.tcl"
  expect chain_limit "$folder/run.log" "FLW-0066] scan chain 0 runs past twice the chain limit of 500 flops" \
    stage "$folder" hpm_port/cts.tcl
fi

# Routing (FLW-0110, 0112, 0113): an input delay of 1500 ps on host_rx_valid, antenna rules that
# appear after detailed routing, and a detailed router that writes no report
if wanted late_input; then
  folder=$(new_case late_input 4_cts.odb)
  { cat "$project/constraints/hpm_port.func.sdc"
    echo "set_input_delay {*}\$outside -max 1500 [get_ports host_rx_valid]"; } > "$folder/func.sdc"
  expect late_input "$folder/run.log" "FLW-0110] global route misses at slow: setup" \
    stage "$folder" hpm_port/route.tcl SDC_FILE="$folder/func.sdc"
fi

if wanted antenna_rules; then
  folder=$(new_case antenna_rules 4_cts.odb)
  expect antenna_rules "$folder/run.log" "nets break the antenna rules" \
    stage "$folder" hpm_port/route.tcl LAYOUT_HOOKS="$here/hooks_antenna_rules.tcl" BASE_HOOKS="$base_hooks"
fi

if wanted no_drc_report; then
  folder=$(new_case no_drc_report 4_cts.odb)
  expect no_drc_report "$folder/run.log" "FLW-0113] the router wrote no $folder/reports/5_route_drc.rpt" \
    stage "$folder" hpm_port/route.tcl LAYOUT_HOOKS="$here/hooks_no_drc_report.tcl" BASE_HOOKS="$base_hooks"
fi

finish "layout stops"
