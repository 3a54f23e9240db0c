#!/bin/bash
# Planted inputs for the timing excerpt and the GDS merge
# Usage: report_stops.sh OUT   (KIT names the kit copy, GDS_PYTHON the Python with the KLayout module)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
kit=$(realpath "${KIT:?KIT must name the kit copy}")
gds_python=${GDS_PYTHON:-python3}
source "$here/expect.sh"

rm -rf "$out"
mkdir -p "$out"

# Timing excerpt
cat > "$out/no_path.rpt" <<'REPORT'
stage 3_place corner SS
worst setup slack 36.9 ps
total negative setup slack 0.0 ps
worst hold slack 9.8 ps (ideal clocks)
No paths found.
REPORT
# A path whose table was cut off after its slack line
cat > "$out/cut_short.rpt" <<'REPORT'
stage 3_place corner SS
worst setup slack 36.9 ps
Startpoint: u_first (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_second (rising edge-triggered flip-flop clocked by core_clk)
                                 36.9   slack (MET)
REPORT
expect excerpt_no_path "$out/excerpt_no_path.log" "(no path with a slack line)" \
  python3 "$project/scripts/timing_excerpt.py" "$out/no_path.rpt" --run chk --out "$out/no_path.txt"
expect excerpt_cut_short "$out/excerpt_cut_short.log" "(report cut short)" \
  python3 "$project/scripts/timing_excerpt.py" "$out/cut_short.rpt" --run chk --out "$out/cut_short.txt"
expect excerpt_no_report "$out/excerpt_no_report.log" "timing_excerpt: no worst path in $out/missing.rpt" \
  python3 "$project/scripts/timing_excerpt.py" "$out/missing.rpt" --run chk --out "$out/missing.txt"

# GDS merge of a DEF without pins
cat > "$out/no_pins.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chk_no_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
DEF
expect gds_no_pins "$out/gds_no_pins.log" "merge_gds: the DEF gave no pin shapes" \
  "$gds_python" "$project/scripts/merge_gds.py" --def "$out/no_pins.def" --lyt "$kit/KLayout/asap7.lyt" \
  --lef "$kit/lef/asap7_tech_1x_201209.lef" --lef "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --gds "$kit/gds/asap7sc7p5t_28_R_220121a.gds" --out "$out/no_pins.gds"

finish "report stops"
