#!/bin/bash
# Planted netlists for the cell count, for the port removal of the placed equivalence job and for the
# final netlists' equivalence jobs, and an equivalence job that outlives its time-out
# Usage: netlist_stops.sh OUT   (PORT_REMOVAL is the command that takes ports off a netlist copy,
# SYN_FROM the synthesis folder of a finished flow, FINAL_PORT and FINAL_TOP its final
# netlists, MAKE the make program)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
read -r -a port_removal <<< "${PORT_REMOVAL:?PORT_REMOVAL must name the port removal command}"
source "$here/expect.sh"

rm -rf "$out"
mkdir -p "$out"

# Cell count
cat > "$out/other_module.v" <<'VERILOG'
module chk_other (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inverter (.A(a), .Y(y));
endmodule
VERILOG
cat > "$out/empty_module.v" <<'VERILOG'
module chk_empty (a, y);
  input a;
  output y;
endmodule
VERILOG
expect counts_no_module "$out/counts_no_module.log" "cell_counts: no module chk_empty in $out/other_module.v" \
  python3 "$project/scripts/cell_counts.py" --top chk_empty "$out/other_module.v"
expect counts_no_instance "$out/counts_no_instance.log" "cell_counts: no instance found in chk_empty" \
  python3 "$project/scripts/cell_counts.py" --top chk_empty "$out/empty_module.v"
expect counts_no_file "$out/counts_no_file.log" "No such file or directory" \
  python3 "$project/scripts/cell_counts.py" --top chk_empty "$out/missing.v"

# Port removal: a port that the module has, but as an input
cat > "$out/input_port.v" <<'VERILOG'
module chk_port (a, scan_out, y);
  input a;
  input scan_out;
  output y;
  INVx1_ASAP7_75t_R u_inverter (.A(a), .Y(y));
endmodule
VERILOG
expect removal_not_output "$out/removal_not_output.log" "no output declaration of scan_out" \
  "${port_removal[@]}" --top chk_port --port scan_out "$out/input_port.v" "$out/input_port.copy.v"

# Equivalence time-out: the synthesized partition's job, copied, against a limit of 3 s. The proof
# takes about a minute, so make must end it and fail.
syn_from=${SYN_FROM:?SYN_FROM must name the synthesis folder of a finished flow}
make_program=$(command -v "${MAKE:-make}")
if [ -f "$syn_from/hpm_port/hpm_port.v" ]; then
  mkdir -p "$out/syn"
  cp -r "$syn_from/hpm_port" "$out/syn/hpm_port"
  rm -rf "$out/syn/hpm_port/eq_synth" "$out/syn/hpm_port/eq_placed"
fi
expect equiv_timeout "$out/equiv_timeout.log" "no verdict within 3 s" \
  "$make_program" --no-print-directory -C "$project" equiv-synth SYN="$out/syn" EQUIV_TIMEOUT=3

# Equivalence of the final netlists: each level's job on a copy of its final netlist in which the first
# AND2x2 became an OR2x2. The synthesis folders are copied as above.
for level in hpm_port hpm_top; do
  if [ $level = hpm_port ]; then final=${FINAL_PORT:?FINAL_PORT must name the final netlist of a finished partition}
  else final=${FINAL_TOP:?FINAL_TOP must name the final netlist of a finished top}; fi
  if [ -f "$syn_from/$level/$level.v" ] && [ -f "$final" ]; then
    [ -d "$out/syn/$level" ] || cp -r "$syn_from/$level" "$out/syn/$level"
    rm -rf "$out/syn/$level/eq_final"
    sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' "$final" > "$out/${level}_final_or.v"
  fi
  variable=FINAL_${level#hpm_}
  expect equiv_final_${level#hpm_}_fault "$out/equiv_final_${level#hpm_}_fault.log" "exit 1, not a pass" \
    "$make_program" --no-print-directory -C "$project" equiv-final-${level#hpm_} SYN="$out/syn" \
    "${variable^^}=$out/${level}_final_or.v"
done

finish "netlist stops"
