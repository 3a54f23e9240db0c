# Synthesis of either level, set up by the SYN_* variables of tools/synth.mk

set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
set kit $::env(SYN_KIT)/lib/NLDM
file mkdir $out/reports

# Standard cells, slow corner
# RVT comes first, so it gives the units and the default flops. LVT is the faster choice, and SLVT is
# left out to keep its share of cells well under the 28% limit.
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Macros
# Every SRAM of the kit copy is offered, so the copy alone decides which shapes exist. Other views
# (a hardened partition) come last.
foreach lib [lsort [glob -nocomplain $kit/fakeram*.lib]] {
  read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(SYN_LIBS)] ? $::env(SYN_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty $lib }
}

# Cells left out
# Flops without a scan twin (DFFHQx4 has Q, every SDFH has QN only) and falling-edge flops are barred,
# so that layout can swap every flop for a scan flop. DFFASRHQN stays for the reset synchronizers,
# which are off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL*}

set_thread_count $::env(SYN_THREADS)

# Registers keep their names and polarity
# The sign-off RTL check pairs registers by name, and a register that is constant or equal to another
# from reset on would otherwise be dropped or joined. set_keep_registers keeps every one of them under
# either policy. The policy free leaves the logic between the registers to the mapper, where keep holds
# it close to the RTL's choices: the partition then needs about 1,000 fewer inverters, because the
# mapper takes a register's inverted output where the logic can use it (run hpm_port-U). The top
# stays on keep, whose logic has more slack to spare at synthesis.
set policy keep
if {[info exists ::env(SYN_REGISTER_POLICY)] && $::env(SYN_REGISTER_POLICY) ne ""} {
  set policy $::env(SYN_REGISTER_POLICY)
}
set_register_policy $policy
set_keep_registers
set_design_rules -same_polarity

# Design
set sources {}
set list [open $::env(SYN_FILES) r]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
set rtl_options [list -top $top]
foreach box [split [string trim [expr {[info exists ::env(SYN_BLACKBOX)] ? $::env(SYN_BLACKBOX) : ""}]]] {
  if {$box ne ""} { lappend rtl_options -blackbox $box }
}
read_rtl {*}$rtl_options {*}$sources
if {[info exists ::env(SYN_RESETS)] && [string trim $::env(SYN_RESETS)] ne ""} {
  set_reset_inputs $::env(SYN_RESETS)
}

# Constraints
if {[info exists ::env(SYN_SDC)] && $::env(SYN_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYN_SDC)
}

# Build
synthesize -stages $out/stages

# Reports
report_results > $out/reports/results.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_estimate > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_self_check -steps > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv

write_netlist $out/$top.v
