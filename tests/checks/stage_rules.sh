#!/bin/bash
# Planted inputs for the stops of the stage rules in the layout make include
# Usage: stage_rules.sh OUT   (KIT names the kit copy, PORT_NETLIST the partition netlist, MAKE the make program)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
make_program=${MAKE:-make}
kit=$(realpath "${KIT:?}")
port_netlist=$(realpath -m "${PORT_NETLIST:?}")
source "$here/expect.sh"

# Each case has a build folder of its own. The rules run on a copy of the project, so that no case
# can write into its runs folder.
rm -rf "$out"
mkdir -p "$out"
rsync -a --exclude .git --exclude build --exclude runs --exclude doc "$project/" "$out/tree/"
layout_make() {
  local folder=$1
  shift
  "$make_program" --no-print-directory -C "$out/tree" BUILD="$folder/build" LAYOUT_KIT="$kit" "$@"
}

# A stamp whose constraints file is missing
folder=$out/stamp_input
expect stamp_input "$folder/run.log" "layout: missing input for $folder/build/hpm_port/stamps/floorplan" \
  layout_make "$folder" PORT_NETLIST="$port_netlist" PORT_SDC="$folder/missing.sdc" "$folder/build/hpm_port/stamps/floorplan"

# A views session that wrote its Liberty view but no abstract
folder=$out/views_lef
mkdir -p "$folder/build/hpm_port"
touch "$folder/build/hpm_port/hpm_port_SS.lib"
expect views_lef "$folder/run.log" "layout: the SS session wrote no $folder/build/hpm_port/hpm_port.lef" \
  layout_make "$folder" -o "$folder/build/hpm_port/hpm_port_SS.lib" "$folder/build/hpm_port/hpm_port.lef"

# A placed DEF with an empty die, of which the picture script draws nothing
folder=$out/picture
mkdir -p "$folder/build/hpm_port"
cat > "$folder/build/hpm_port/3_place.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpm_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 0 ) ;
END DESIGN
DEF
expect picture "$folder/run.log" "layout: no picture in $folder/build/hpm_port/hpm_port_place.png" \
  layout_make "$folder" -o "$folder/build/hpm_port/3_place.odb" "$folder/build/hpm_port/hpm_port_place.png"

# A run picture asked for without the run's name
folder=$out/run_picture
mkdir -p "$folder/build/hpm_port"
touch "$folder/build/hpm_port/hpm_port_place.png"
expect run_picture "$folder/run.log" "layout: name the run of hpm_port that drew $folder/build/hpm_port/hpm_port_place.png" \
  layout_make "$folder" -o "$folder/build/hpm_port/hpm_port_place.png" PORT_RUN= runs/hpm_port-place.png

finish "stage rules"
