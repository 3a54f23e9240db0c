#!/bin/bash
# Planted inputs for the stops of the kit copy and the kit test
# Usage: kit_stops.sh OUT   (KIT names the project's kit copy, MAKE the make program)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
make_program=${MAKE:-make}
kit=$(realpath "${KIT:?KIT must name the kit copy}")
source "$here/expect.sh"

# The kit test runs make on the project, or on a scratch copy of it, with the kit and its
# results moved into the case folder. The copy's MANIFEST is never remade, so that no case
# can rewrite a kit.
kit_test() {
  local tree=$1 case_kit=$2 folder=$3
  shift 3
  "$make_program" --no-print-directory -C "$tree" kit-test BUILD="$folder/build" KIT="$case_kit" SYN="$folder/syn" \
    -o "$case_kit/MANIFEST" "$@"
}

rm -rf "$out"
mkdir -p "$out"
test -f "$kit/MANIFEST" || { echo "FAIL kit stops: no kit copy at $kit"; exit 1; }

# Kit copy without any kit
expect no_kit "$out/no_kit/run.log" "make_platform: no ASAP7 platform at $out/no_kit/flow/platforms/asap7" \
  env FLOW_HOME="$out/no_kit/flow" "$project/scripts/make_platform.sh" "$out/no_kit/kit"

# A copy that also lacks a cell library refuses the test design for another reason.
folder=$out/other_reason
mkdir -p "$folder"
cp -rs "$kit" "$folder/kit"
rm -f "$folder"/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib
expect other_reason "$folder/run.log" "kit-test: FAIL, synthesis against $folder/kit stopped for another reason" \
  kit_test "$project" "$folder/kit" "$folder"

# An installed kit that is no more than the copy refuses the test design as well.
folder=$out/installed_refuses
mkdir -p "$folder/flow/platforms"
ln -s "$kit" "$folder/flow/platforms/asap7"
expect installed_refuses "$folder/run.log" "kit-test: FAIL, the test design does not build against the installed kit" \
  kit_test "$project" "$kit" "$folder" FLOW_HOME="$folder/flow"

# A test design that reads nothing from its SRAM, so synthesis against the installed kit drops it
folder=$out/no_instance
mkdir -p "$folder"
rsync -a --exclude .git --exclude build --exclude runs --exclude doc "$project/" "$folder/tree/"
sed -i -e 's/\.rd_out(read_data)/.rd_out()/' -e "s/^endmodule/  assign read_data = '0;\nendmodule/" \
  "$folder/tree/tests/cases/withdrawn_sram.sv"
grep -q '\.rd_out()' "$folder/tree/tests/cases/withdrawn_sram.sv" || echo "kit stops: the test design copy was not changed"
expect no_instance "$folder/run.log" "kit-test: FAIL, the installed kit gave no fakeram_256x128 instance" \
  kit_test "$folder/tree" "$kit" "$folder"

finish "kit stops"
